# SOURCES
# The GDS and the pin orders come from each final database, and the rest from sign-off's copy of it, because
# its parasitics use that copy's net names. LANE_FINAL_ODB and TOP_FINAL_ODB name other databases, and
# LANE_SIGNOFF and TOP_SIGNOFF the sign-off runs on them.
VIEWS ?= build/views
LANE_VIEW_DIR ?= $(LANE_RESULTS)
LANE_FINAL_GDS ?= $(LANE_FINAL_ODB:.odb=.gds)
TOP_FINAL_GDS ?= $(TOP_FINAL_ODB:.odb=.gds)
VIEW_SESSION = openroad -no_init -threads 1 -exit

SPEF_typical = TT
LIBS_typical = $$($(LANE) print-TYPICAL_LIB_FILES | sed -n 's/^TYPICAL_LIB_FILES: //p')
VIEW_MODES = func scan_shift scan_capture mbist

.PHONY: views lane-views top-views pin-orders pin-order-case

views: lane-views top-views pin-orders

# SIGN-OFF MODES
# One session a mode, on the slow corner, which fixes the register that the port delays count from.
mode_sdc = SIGNOFF_MODE=$(3) FLOW_SDC=constraints/$(1).sdc VIEW_DB=$(2)/layout/final.odb \
  VIEW_LIB_FILES="$(LIBS_slow) $(4)" VIEW_SPEF=$(2)/parasitics/SS.spef VIEW_SDC=$(VIEWS)/$(1)/$(1)_$(3).sdc \
  $(VIEW_SESSION) flow/scripts/mode_sdc.tcl > $(VIEWS)/logs/$(1)_$(3).sdc.log

# LANE
# The lane's LEF and Liberty are the views that the top was built and signed off with.
lane-views:
	mkdir -p $(VIEWS)/fp_lane $(VIEWS)/logs
	cp $(LANE_FINAL_GDS) $(VIEWS)/fp_lane/fp_lane.gds
	cp $(LANE_NETLIST) $(VIEWS)/fp_lane/fp_lane.v
	cp $(LANE_VIEW_DIR)/fp_lane.lef $(LANE_VIEW_DIR)/fp_lane_slow.lib $(LANE_VIEW_DIR)/fp_lane_typical.lib \
	  $(LANE_VIEW_DIR)/fp_lane_fast.lib $(VIEWS)/fp_lane/
	for corner in SS TT FF; do \
	  cp $(LANE_SIGNOFF)/parasitics/$$corner.spef $(VIEWS)/fp_lane/fp_lane_$$corner.spef || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  $(call mode_sdc,fp_lane,$(LANE_SIGNOFF),$$mode) || exit 1; \
	done

# TOP
# Each corner's Liberty is written in a session of its own, with the lane's view of that corner.
top_view = TOP_VIEW=1 FLOW_SDC=constraints/syenite_fp.sdc VIEW_DB=$(TOP_SIGNOFF)/layout/final.odb \
  VIEW_LIB_FILES="$(LIBS_$(1)) $(LANE_VIEW_DIR)/fp_lane_$(1).lib" VIEW_SPEF=$(TOP_SIGNOFF)/parasitics/$(SPEF_$(1)).spef \
  VIEW_LIB=$(VIEWS)/syenite_fp/syenite_fp_$(1).lib $(2) $(VIEW_SESSION) flow/scripts/block_views.tcl \
  > $(VIEWS)/logs/syenite_fp_$(1).lib.log

top-views:
	mkdir -p $(VIEWS)/syenite_fp $(VIEWS)/logs
	cp $(TOP_FINAL_GDS) $(VIEWS)/syenite_fp/syenite_fp.gds
	cp $(TOP_NETLIST) $(VIEWS)/syenite_fp/syenite_fp.v
	for corner in SS TT FF; do \
	  cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(VIEWS)/syenite_fp/syenite_fp_$$corner.spef || exit 1; \
	done
	$(call top_view,slow,VIEW_LEF=$(VIEWS)/syenite_fp/syenite_fp.lef)
	$(call top_view,typical)
	$(call top_view,fast)
	for mode in $(VIEW_MODES); do \
	  $(call mode_sdc,syenite_fp,$(TOP_SIGNOFF),$$mode,$(LANE_VIEW_DIR)/fp_lane_slow.lib) || exit 1; \
	done

# PIN ORDER
# The pin orders are kept in doc/, so each names its database relative to the checkout.
pin-orders:
	PIN_ORDER_DB=$(LANE_FINAL_ODB:$(CURDIR)/%=%) PIN_ORDER_OUT=doc/pin_order_fp_lane.txt \
	  $(VIEW_SESSION) scripts/pin_order.tcl
	PIN_ORDER_DB=$(TOP_FINAL_ODB:$(CURDIR)/%=%) PIN_ORDER_OUT=doc/pin_order_syenite_fp.txt \
	  $(VIEW_SESSION) scripts/pin_order.tcl

# A lane whose ray_valid pin has lost its shape must fail on that pin.
pin-order-case: | $(OWN)/cases
	GOOD_DB=$(LANE_FINAL_ODB) BAD_DB=$(OWN)/cases/pin_order_bad.odb $(VIEW_SESSION) tests/cases/pin_order_bad.tcl
	! PIN_ORDER_DB=$(OWN)/cases/pin_order_bad.odb PIN_ORDER_OUT=$(OWN)/cases/pin_order_bad.txt \
	  $(VIEW_SESSION) scripts/pin_order.tcl > $(OWN)/cases/pin_order_bad.log 2>&1
	grep 'pin ray_valid has no shape' $(OWN)/cases/pin_order_bad.log
