# TOP LAYOUT
TOP_OUT := $(BUILD)/$(TOP)
ABSTRACT_OUT := $(BUILD)/abstract
TOP_THREADS := 8
OPENROAD ?= openroad

# The top's wide XOR networks (CRC hops, syndrome combine, correction masks)
# were mapped to full adders, whose sum output took 590 ps to drive a hop's
# wire at placement. The top is synthesized without them.
$(SYNTH_TOP)/$(TOP).v: DONT_USE += FAx1_*
$(SYNTH_TOP)/$(TOP).v: flow/top.mk

# The partition's own views, once it is signed off, else its abstract.
lane_view = $(firstword $(wildcard $(LANE_OUT)/$(LANE)_$(1).lib) $(wildcard $(ABSTRACT_OUT)/$(LANE)_ss.lib))

top_env = DESIGN_NAME=$(TOP) NETLIST=$(SYNTH_TOP)/$(TOP).v SDC_FILE=constraints/$(TOP).func.sdc \
	RESULTS_DIR=$(TOP_OUT) REPORTS_DIR=$(TOP_OUT)/reports ABSTRACT_DIR=$(ABSTRACT_OUT) LANE_DIR=$(LANE_OUT) \
	BANK_LEF=$(BANK_LEF) LIB_FILES="$(SLOW_LIBS) $(BANK_LIB) $(call lane_view,SS)" \
	FAST_LIB_FILES="$(FAST_LIBS) $(BANK_LIB) $(call lane_view,FF)"

lane_view_env = $(top_env) LANE_LIB_FILES="$(SLOW_LIBS)" LANE_SDC=constraints/$(LANE).func.sdc

.PHONY: abstract-lane floorplan-top pdn-top place-top grt-top cts-top route-top eco-top final-top patch-top image-top congestion-top

$(ABSTRACT_OUT)/% $(TOP_OUT)/%: THREADS := $(TOP_THREADS)

# The partition's abstract follows its furthest stage, or its planned outline
# while it has none.
abstract-lane: $(ABSTRACT_OUT)/$(LANE).lef
$(ABSTRACT_OUT)/$(LANE).lef: flow/top/abstract.tcl constraints/$(LANE).func.sdc $(wildcard $(LANE_OUT)/*.def)
	mkdir -p $(ABSTRACT_OUT)
	$(call layout,flow/top/abstract.tcl,$(ABSTRACT_OUT)/abstract.log,$(lane_view_env))
	cat $(ABSTRACT_OUT)/$(LANE).source

# The floorplan reads the top's netlist, so the netlist is made first: a clean build that floorplanned without it
# left placement with no top cells.
floorplan-top: $(TOP_OUT)/1_floorplan.odb
$(TOP_OUT)/1_floorplan.odb: $(ABSTRACT_OUT)/$(LANE).lef flow/top/floorplan.tcl flow/top/settings.tcl flow/common.tcl \
		flow/settings.mk $(SYNTH_TOP)/$(TOP).v $(wildcard $(LANE_OUT)/$(LANE).lef)
	mkdir -p $(TOP_OUT)
	$(call layout,flow/top/floorplan.tcl,$(TOP_OUT)/1_floorplan.log,$(top_env))
	grep -h "^die\|^utilization" $(TOP_OUT)/1_floorplan.log

pdn-top: $(TOP_OUT)/2_pdn.odb
$(TOP_OUT)/2_pdn.odb: $(TOP_OUT)/1_floorplan.odb flow/top/pdn.tcl
	$(call layout,flow/top/pdn.tcl,$(TOP_OUT)/2_pdn.log,$(top_env))
	grep -h "^bumps" $(TOP_OUT)/2_pdn.log

place-top: $(TOP_OUT)/3_place.odb
$(TOP_OUT)/3_place.odb: $(TOP_OUT)/2_pdn.odb $(SYNTH_TOP)/$(TOP).v flow/top/place.tcl flow/top/budgets.tcl flow/spares.tcl flow/scan.tcl
	$(call layout,flow/top/place.tcl,$(TOP_OUT)/3_place.log,$(top_env))
	grep -h "^utilization\|^Spares" $(TOP_OUT)/3_place.log

grt-top: $(TOP_OUT)/4_grt.odb
$(TOP_OUT)/4_grt.odb: $(TOP_OUT)/3_place.odb flow/top/grt.tcl flow/top/budgets.tcl
	$(call layout,flow/top/grt.tcl,$(TOP_OUT)/4_grt.log,$(top_env))
	@awk '/GRT-0096/ { table = 1 } table && /^Total/ { print "Overflow (worst H, worst V, total):", $$(NF-4), $$(NF-2), $$NF; table = 0; found++ } \
	  /^Timing at|port groups over|^Crowding/ { print } END { exit found < 2 }' $(TOP_OUT)/4_grt.log

cts-top: $(TOP_OUT)/5_cts.odb
$(TOP_OUT)/5_cts.odb: $(TOP_OUT)/4_grt.odb flow/top/cts.tcl flow/top/clocks.tcl flow/top/skew_schedule.txt
	$(call layout,flow/top/cts.tcl,$(TOP_OUT)/5_cts.log,$(top_env))
	@grep -h "^[a-z]*_clk \(bank \)\?tap\|^Clock tree\|^  [a-z0-9_]*_clk  *\(slow\|fast\) \|^Hold" $(TOP_OUT)/5_cts.log

route-top: $(TOP_OUT)/5_route.odb
$(TOP_OUT)/5_route.odb: $(TOP_OUT)/5_cts.odb flow/top/route.tcl
	$(call layout,flow/top/route.tcl,$(TOP_OUT)/5_route.log,$(top_env))
	@grep -h "^Detailed route" $(TOP_OUT)/5_route.log

# Repairs on extracted wires, only where the routed database misses.
eco-top: $(TOP_OUT)/5_eco.odb
$(TOP_OUT)/5_eco.odb: $(TOP_OUT)/5_route.odb flow/top/eco.tcl flow/top/clocks.tcl
	$(call layout,flow/top/eco.tcl,$(TOP_OUT)/5_eco.log,$(top_env))
	@grep -h "^ECO" $(TOP_OUT)/5_eco.log

final-top: $(TOP_OUT)/6_final.gds
$(TOP_OUT)/6_final.odb: $(TOP_OUT)/5_eco.odb flow/top/finish.tcl flow/top/clocks.tcl flow/spares.tcl
	$(call layout,flow/top/finish.tcl,$(TOP_OUT)/6_final.log,$(top_env))
	@grep -h "^Routing check\|^Area\|^Spares\|^  [a-z0-9_]*_clk  *\(slow\|fast\) *balanced" $(TOP_OUT)/6_final.log

# The stream takes the cells' layouts from the kit and the partition's from its own GDS. The bank model has no
# layout, so it stays an empty cell.
# $(call top_stream,STAGE)
define top_stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_OUT)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(BANK_LEF) $(LANE_OUT)/$(LANE).lef \
	  --reference-dir $(TOP_OUT)
	GDS_ALLOW_EMPTY='$(BANK)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(TOP_OUT)/$(1).def \
	  -rd in_files="$(CELL_GDS) $(LANE_OUT)/6_final.gds" -rd seal_file= -rd out_file=$(TOP_OUT)/$(1).part.gds \
	  -rd tech_file=$(TOP_OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_OUT)/$(1)_gds.log 2>&1 || { tail -20 $(TOP_OUT)/$(1)_gds.log; exit 1; }
	@! grep -h "ERROR" $(TOP_OUT)/$(1)_gds.log
	klayout -zz -rd gds=$(TOP_OUT)/$(1).part.gds -r flow/lane/gds_pins.py
	mv $(TOP_OUT)/$(1).part.gds $@
endef

$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.odb $(LANE_OUT)/6_final.gds flow/lane/gds_pins.py
	$(call top_stream,6_final)

# PICTURES
# One picture of the cells and blocks alone and one of the grid above M4, of
# the furthest stage there is.
image_stage = $(basename $(notdir $(lastword $(sort $(wildcard $(TOP_OUT)/[0-9]_*.def)))))
image-top:
	for view in cells:"" grid:"M5 M6 M7 M8 M9"; do \
	  $(top_env) IMAGE_DEF=$(TOP_OUT)/$(image_stage).def IMAGE_PNG=$(TOP_OUT)/$(image_stage)_$${view%%:*}.png \
	  IMAGE_LAYERS="$${view#*:}" QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/top/image.tcl \
	    > $(TOP_OUT)/image.log 2>&1 || { tail -20 $(TOP_OUT)/image.log; exit 1; }; \
	done
	ls $(TOP_OUT)/$(image_stage)_*.png

# The crowded places that the global-route stage's check names, over the blocks.
congestion-top: $(TOP_OUT)/4_grt.odb flow/top/congestion_map.py
	python3 flow/top/congestion_map.py --def $(TOP_OUT)/4_grt.def --lef $(ABSTRACT_OUT)/$(LANE).lef $(BANK_LEF) \
	  --report $(TOP_OUT)/reports/4_grt_crowding.rpt --png $(TOP_OUT)/4_grt_congestion.png
