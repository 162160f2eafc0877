#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

#include <cmath>
#include <cstdlib>
#include <memory>
#include <string>

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> bench{new Vbench{context.get()}};

    // WINDOW
    // Times come in ns with picosecond digits, as the bench prints them, and are rounded to the
    // simulator's unit. Without a window the run traces nothing.
    const std::string path = plusarg(context.get(), "activity_vcd=");
    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = std::llround(std::atof(plusarg(context.get(), "activity_from_ns=").c_str()) * units_per_ns);
    const uint64_t to = std::llround(std::atof(plusarg(context.get(), "activity_to_ns=").c_str()) * units_per_ns);
    VerilatedVcdC trace;
    bool traced = false;
    if (!path.empty()) bench->trace(&trace, 99);

    // SIMULATION
    // The trace opens on the last time slot before the window, so that it holds the values ahead of the
    // window's first clock edge, and closes at the window's end.
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (trace.isOpen()) {
            trace.dump(now);
            if (now >= to) trace.close();
        }
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (!path.empty() && !traced && next >= from) {
            trace.open(path.c_str());
            trace.dump(now);
            traced = true;
        }
        if (trace.isOpen() && next > to) {
            trace.dump(to);
            trace.close();
        }
        context->time(next);
    }
    if (trace.isOpen()) trace.close();
    bench->final();
    return context->gotFinish() ? 0 : 1;
}
