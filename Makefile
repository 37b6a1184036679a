include flow/settings.mk
include tools/tools.mk

BUILD := build
LANE := trg_lane
TOP := bongo_trg
LANE_CLOCKS := lane_clk core_clk ring_clk
TOP_CLOCKS := core_clk $(foreach lane,0 1 2 3 4 5 6 7,lane$(lane)_clk) ring_clk

design_files = $(shell python3 scripts/design_field.py designs/$(1).json files)
LANE_RTL = $(call design_files,$(LANE))
TOP_RTL = $(filter-out rtl/macro/%,$(call design_files,$(TOP)))

.PHONY: all unit-eb bench-selftest bench-deskew bench-deskew-selftest deskew-vectors bench-lane bench-lane-selftest synth-lane floorplan-lane pdn-lane place-lane cts-lane route-lane eco-lane final-lane views-lane image-lane signoff-lane equiv-lane equiv-top equiv-top-selftest synth-top vectors bench early early-lane early-top \
        check-floorplan check-floorplan-selftest pin-clearance-selftest check-clock-tree \
        check-clock-tree-selftest check-clock-tree-top scan-lane scan-lane-selftest scan-top scan-top-selftest xcheck xcheck-selftest metrics metrics-selftest ci signoff signoff-top function-$(LANE) function-$(TOP) clean

all: place-lane synth-top

# SPEED GRADES
# The specification's grade, 1125 (1.125 GHz), and the faster grade, 1200 (1.2 GHz), are signed off on one layout,
# which is built at the faster grade (flow/settings.mk). GRADE picks the sign-off configuration and the own checks that
# depend on the core period: flat timing, the views' read-back and the layout metrics. G is the grade's suffix in the
# names of configurations and folders.
GRADES := 1125 1200
GRADE ?= 1125
grade_suffix = $(if $(filter 1200,$(1)),_1200,$(if $(filter 1125,$(1)),,$(error GRADE $(1) is not a speed grade: $(GRADES))))
G := $(call grade_suffix,$(GRADE))

# FINAL STAGE
# Every level's layout ends in 6_final.
TOP_FINAL := 6_final
final_stage = 6_final

# SYNTHESIS
SYNTH_LANE := $(BUILD)/synth/$(LANE)
SYNTH_TOP := $(BUILD)/synth/$(TOP)

synth-lane: $(SYNTH_LANE)/$(LANE).v
$(SYNTH_LANE)/$(LANE).v: $(LANE_RTL) constraints/$(LANE).func.sdc tools/synth.tcl designs/$(LANE).json
	$(call synthesize,$(LANE),$(LANE_RTL),,constraints/$(LANE).func.sdc,$(SYNTH_LANE))

synth-top: $(SYNTH_TOP)/$(TOP).v
$(SYNTH_TOP)/$(TOP).v: $(TOP_RTL) constraints/$(TOP).func.sdc tools/synth.tcl designs/$(TOP).json
	$(call synthesize,$(TOP),$(TOP_RTL),$(LANE),constraints/$(TOP).func.sdc,$(SYNTH_TOP),$(BANK_LIB))

# PARTITION LAYOUT
LANE_OUT := $(BUILD)/$(LANE)
LANE_THREADS := 8
$(LANE_OUT)/%: THREADS := $(LANE_THREADS)
lane_env = DESIGN_NAME=$(LANE) NETLIST=$(SYNTH_LANE)/$(LANE).v SDC_FILE=constraints/$(LANE).func.sdc \
	RESULTS_DIR=$(LANE_OUT) REPORTS_DIR=$(LANE_OUT)/reports LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)"

floorplan-lane: $(LANE_OUT)/1_floorplan.odb
$(LANE_OUT)/1_floorplan.odb: $(SYNTH_LANE)/$(LANE).v flow/lane/floorplan.tcl flow/common.tcl flow/scan.tcl flow/settings.mk
	@mkdir -p $(LANE_OUT)
	$(call layout,flow/lane/floorplan.tcl,$(LANE_OUT)/1_floorplan.log,$(lane_env))

pdn-lane: $(LANE_OUT)/2_pdn.odb
$(LANE_OUT)/2_pdn.odb: $(LANE_OUT)/1_floorplan.odb flow/lane/pdn.tcl
	$(call layout,flow/lane/pdn.tcl,$(LANE_OUT)/2_pdn.log,$(lane_env))

place-lane: $(LANE_OUT)/3_place.odb
$(LANE_OUT)/3_place.odb: $(LANE_OUT)/2_pdn.odb flow/lane/place.tcl flow/scan.tcl flow/spares.tcl
	$(call layout,flow/lane/place.tcl,$(LANE_OUT)/3_place.log,$(lane_env))
	@grep -h "^Spares" $(LANE_OUT)/3_place.log

cts-lane: $(LANE_OUT)/4_cts.odb
$(LANE_OUT)/4_cts.odb: $(LANE_OUT)/3_place.odb flow/lane/cts.tcl flow/lane/skew_schedule.txt
	$(call layout,flow/lane/cts.tcl,$(LANE_OUT)/4_cts.log,$(lane_env))
	@grep -h "^Clock tree\|^Early\|^Hold\|^  [a-z]* *\(slow\|fast\) " $(LANE_OUT)/4_cts.log

route-lane: $(LANE_OUT)/5_route.odb
$(LANE_OUT)/5_route.odb: $(LANE_OUT)/4_cts.odb flow/lane/route.tcl
	$(call layout,flow/lane/route.tcl,$(LANE_OUT)/5_route.log,$(lane_env))

# Repairs on extracted wires, only where the routed database misses.
eco-lane: $(LANE_OUT)/5_eco.odb
$(LANE_OUT)/5_eco.odb: $(LANE_OUT)/5_route.odb flow/lane/eco.tcl
	$(call layout,flow/lane/eco.tcl,$(LANE_OUT)/5_eco.log,$(lane_env))
	@grep -h "^ECO" $(LANE_OUT)/5_eco.log

final-lane: $(LANE_OUT)/6_final.gds
$(LANE_OUT)/6_final.odb: $(LANE_OUT)/5_eco.odb flow/lane/finish.tcl flow/spares.tcl
	$(call layout,flow/lane/finish.tcl,$(LANE_OUT)/6_final.log,$(lane_env))
	@grep -h "^Routing check\|^Area\|^Spares\|^Early\|^  capture " $(LANE_OUT)/6_final.log

# The stream takes the cells' layouts from the kit and their LEF paths relative to the DEF's folder.
$(LANE_OUT)/6_final.gds: $(LANE_OUT)/6_final.odb flow/lane/gds_pins.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(LANE_OUT)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) --reference-dir $(LANE_OUT)
	klayout -zz -rd design_name=$(LANE) -rd in_def=$(LANE_OUT)/6_final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd out_file=$(LANE_OUT)/6_final.part.gds -rd tech_file=$(LANE_OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE_OUT)/6_final_gds.log 2>&1 || { tail -20 $(LANE_OUT)/6_final_gds.log; exit 1; }
	@! grep -h "ERROR" $(LANE_OUT)/6_final_gds.log
	klayout -zz -rd gds=$(LANE_OUT)/6_final.part.gds -r flow/lane/gds_pins.py
	mv $(LANE_OUT)/6_final.part.gds $@

# Each corner's timing view comes from a session of its own.
LANE_CORNERS := SS TT FF
corner_lib_files = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(if $(filter FF,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
views-lane: $(foreach corner,$(LANE_CORNERS),$(LANE_OUT)/$(LANE)_$(corner).lib)
$(LANE_OUT)/$(LANE).lef: $(LANE_OUT)/$(LANE)_SS.lib
$(LANE_OUT)/$(LANE)_%.lib: $(LANE_OUT)/6_final.odb flow/lane/views.tcl constraints/$(LANE).func.sdc flow/lane/abstract_edges.py
	$(call layout,flow/lane/views.tcl,$(LANE_OUT)/views_$*.log,$(lane_env) VIEW_CORNER=$* LIB_FILES="$(call corner_lib_files,$*)")
	@if [ $* = SS ]; then python3 flow/lane/abstract_edges.py $(LANE_OUT)/$(LANE).lef; fi

image-lane: $(LANE_OUT)/6_final.png
$(LANE_OUT)/6_final.png: $(LANE_OUT)/6_final.odb flow/lane/image.tcl
	IMAGE_DEF=$(LANE_OUT)/6_final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/lane/image.tcl \
	  > $(LANE_OUT)/image.log 2>&1 || { tail -20 $(LANE_OUT)/image.log; exit 1; }

signoff-lane: $(LANE_OUT)/6_final.gds views-lane
	signoff run signoff/$(LANE)$(G).toml -j $(THREADS) --record --out $(BUILD)/signoff/$(LANE)$(G)

# EQUIVALENCE
equiv-lane: $(LANE_OUT)/3_place.odb
	$(call prove,$(LANE),$(LANE_RTL),$(LANE_OUT)/3_place.equiv.v,$(SYNTH_LANE)/stages,$(BUILD)/equiv/$(LANE),$(LANE_CLOCKS))

# The synthesized top against its RTL, with the partition and the banks compared at their pins. The search stops at
# 600 s, so that a point left open fails well inside a CI run.
EQUIV_TOP := $(BUILD)/equiv/$(TOP)
equiv_top = $(call $(1),$(TOP),$(TOP_RTL),$(2),$(SYNTH_TOP)/stages,$(3),$(TOP_CLOCKS),$(LANE),$(BANK_LIB),,600)

equiv-top: $(SYNTH_TOP)/$(TOP).v
	$(call equiv_top,prove_against_rtl,$(SYNTH_TOP)/$(TOP).v,$(EQUIV_TOP))

# The same job on a copy of the netlist with the gate in front of one register of the CRC fold swapped for its
# complement must end in a difference.
EQUIV_FAULT := u_crc_check.folded_q[13]

equiv-top-selftest: $(SYNTH_TOP)/$(TOP).v
	@mkdir -p $(BUILD)/equiv
	python3 scripts/fault_netlist.py $< $(EQUIV_TOP)_fault.v --register '$(EQUIV_FAULT)'
	$(call equiv_top,refute_against_rtl,$(EQUIV_TOP)_fault.v,$(EQUIV_TOP)_fault)

# EQUIVALENCE WITH RELEASE 2.0
# The power recovery's RTL against release 2.0's, module by module, with each clock gate standing for the load enable
# of its registers (tools/README.rst). Release 2.0's RTL is read from its commit into the build folder at run time.
# Each job names its files (the same names in both releases), its clocks, its claim (strict: register by register;
# replace: the outputs, registers free, from a reset if one is named), the outputs that are compared only while a
# qualifier is high (scripts/equiv_wrapper.py), the chain of middle designs that split the proof into steps (each the
# new design with the clock gates named in one entry opened, from the release's end) and the budget of each step in
# s. Its self-test runs the same steps on the new design with a fault (scripts/gate_netlist.py) and passes only on a
# difference. Every job runs, and the target fails after all have reported if one fails.
RELEASE_COMMIT := 76cb5bb
EQREL_OUT := $(BUILD)/equiv-release
RELEASE_RTL := $(EQREL_OUT)/release
# Two threads: the equivalence checker's processes use more cores than its thread setting, and these jobs keep to four.
EQREL_THREADS := 2
EQREL_JOBS := lane_accum $(LANE) crc_check tlp_extract trg_bank

eqrel_files.lane_accum := rtl/trg_pkg.sv rtl/trg_clock_gate.sv rtl/lane_accum.sv
eqrel_clocks.lane_accum := core_clk
eqrel_claim.lane_accum := strict
eqrel_budget.lane_accum := 300
eqrel_fault.lane_accum := --invert u_output_gate.u_icg:ENA

eqrel_files.$(LANE) = $(LANE_RTL)
eqrel_clocks.$(LANE) := $(LANE_CLOCKS)
eqrel_claim.$(LANE) := replace
eqrel_budget.$(LANE) := 600
eqrel_fault.$(LANE) := --invert u_accum.u_output_gate.u_icg:ENA

# The check reads the hops, the fold table and the fold only in fixed cycles after start, so the registers agree with
# release 2.0's only in those cycles, and the proof follows the outputs from the reset on. The chain takes up the
# gates from the fold back to the first hops, one stage in each step. A listed miss: the steps of the first two hops
# (4 and 5) end with no answer, as the checker finds no relation between the registers within the budget, so this job
# fails; the fold, the table and the last hops (steps 1 to 3) are proved.
eqrel_files.crc_check := rtl/trg_pkg.sv rtl/trg_clock_gate.sv rtl/crc_check.sv
eqrel_clocks.crc_check := clk
eqrel_claim.crc_check := replace rst_n
eqrel_chain.crc_check := u_table_gate+g_hop_gate g_hop_gate g_hop_gate[1]+g_hop_gate[0] g_hop_gate[0]
eqrel_budget.crc_check := 600
eqrel_fault.crc_check := --enable-of u_fold_gate=u_table_gate

# The extraction is release 2.0's again, so it is compared at every output in every cycle. Were its data registers
# gated, the outputs would be compared only under their valids, with eqrel_wrapper.tlp_extract holding --qualify
# match_word=match_valid (and the other match fields), slot_vector=slot_valid (a slot for each bit) and
# dllp_vector=dllp_valid.
eqrel_files.tlp_extract := rtl/trg_pkg.sv rtl/trg_clock_gate.sv rtl/tlp_extract.sv
eqrel_clocks.tlp_extract := clk
eqrel_claim.tlp_extract := replace
eqrel_budget.tlp_extract := 600
eqrel_fault.tlp_extract := --invert match_seq[0]:D

# The bank with the macro's simulation model in place of the macro, since a macro compared at its pins sees the gated
# clocks as a difference: the proof holds for a macro that acts on a clock edge as the model does.
eqrel_files.trg_bank := rtl/trg_clock_gate.sv rtl/macro/$(BANK).sv rtl/trg_bank.sv
eqrel_clocks.trg_bank := clk
eqrel_claim.trg_bank := strict
eqrel_budget.trg_bank := 600
eqrel_fault.trg_bank := --enable-of u_macro_read_gate=u_macro_write_gate

eqrel_release_files = $(patsubst rtl/%,$(RELEASE_RTL)/rtl/%,$(eqrel_files.$(1)))
eqrel_prove = $(call prove_against_release,$(1),$(eqrel_files.$(1)),$(call eqrel_release_files,$(1)),\
  $(EQREL_OUT)/$(1),$(eqrel_clocks.$(1)),$(eqrel_claim.$(1)),$(eqrel_wrapper.$(1)),$(eqrel_chain.$(1)),,\
  $(eqrel_budget.$(1)))
eqrel_refute = $(call refute_against_release,$(1),$(eqrel_files.$(1)),$(call eqrel_release_files,$(1)),\
  $(EQREL_OUT)/$(1)_fault,$(eqrel_clocks.$(1)),$(eqrel_claim.$(1)),$(eqrel_wrapper.$(1)),$(eqrel_chain.$(1)),,\
  $(eqrel_budget.$(1)),$(eqrel_fault.$(1)))

.PHONY: equiv-release equiv-release-selftest release-rtl
equiv-release:
	@$(MAKE) --no-print-directory -k $(addprefix equiv-release-,$(EQREL_JOBS))

equiv-release-selftest:
	@$(MAKE) --no-print-directory -k $(addprefix equiv-release-selftest-,$(EQREL_JOBS))

release-rtl:
	@rm -rf $(RELEASE_RTL) && mkdir -p $(RELEASE_RTL)
	@for file in $$(git ls-tree -r --name-only $(RELEASE_COMMIT) rtl); do \
	  mkdir -p $(RELEASE_RTL)/$$(dirname $$file) && git show $(RELEASE_COMMIT):$$file > $(RELEASE_RTL)/$$file || exit 1; \
	done

equiv-release-selftest-%: THREADS := $(EQREL_THREADS)
equiv-release-selftest-%: release-rtl
	$(call eqrel_refute,$*)

equiv-release-%: THREADS := $(EQREL_THREADS)
equiv-release-%: release-rtl
	$(call eqrel_prove,$*)

# TESTBENCH
# The model writes the cases of every run at the specification's grade into tests/cases, and the cases of the runs
# that depend on the core period (workload, peak, reset_lane and recovery) at the 1.2 GHz grade into
# tests/cases/grade_1200, which the grade's design files name. Both sets are generated files, committed with their
# generator (model/gen_vectors.py).
vectors:
	python3 model/gen_vectors.py --out tests/cases
	python3 model/gen_vectors.py --grade 1200 --out tests/cases/grade_1200

# The runs of the grade's design file (GRADE=1125, the default, or GRADE=1200), each at the design's core period and
# on the cases that its plusargs name, in build/bench at 1125 and build/bench_1200 at 1200.
BENCH_OUT := $(BUILD)/bench$(G)
BENCH_DESIGN := designs/$(TOP)$(G).json

bench:
	mkdir -p $(BENCH_OUT)
	python3 scripts/bench_runs.py $(BENCH_DESIGN) $(BENCH_OUT) rtl/macro/$(BANK).sv
	echo "-v $(CELL_MODELS)" >> $(BENCH_OUT)/files.f
	@failed=0; while read -r name plusargs; do \
	  echo "run $$name"; \
	  ( $(call simulate,$(BENCH_OUT)/files.f,$$(cat $(BENCH_OUT)/top.txt),$$plusargs,$(BENCH_OUT)/test=$$name.log) ) || failed=1; \
	  grep -h "^FIGURE\|^REASON" $(BENCH_OUT)/test=$$name.log || true; \
	done < $(BENCH_OUT)/runs.txt; exit $$failed

# Each fault of tb/bench_faults.sv, planted beside the testbench, must fail its run of the grade's design file, for the
# reason given. The window fault lets a seek hold its marks one core cycle longer, which only a seek whose last mark
# shows in the cycle after the window can tell. At 1.2 GHz each of recovery's seeks one word beyond the deskew range
# is such a seek: with the fault it enters RUN, and its resync event comes after the last expected one. At 1.125 GHz
# the window (30 cycles, 26.7 ns) outlasts the 25.5 ns between the marks of those seeks, the first of them enters RUN
# and holds it with or without the fault, and no run has a seek that the fault changes, so the fault is planted at
# 1.2 GHz only.
BENCH_FAULTS := "overflow recovery|unexpected" "reload recovery|node 4 address 02" "timeout recovery|unexpected" \
  "ring_reset reset_ring|ring_out_frame 1 at ring edge 2" "armed sequence|node 0 address 00" \
  "forward sequence|frame across the release"
BENCH_FAULTS_1200 := "window recovery|after the last expected one"

# A case that leaves the core at another period than the design's must stop the list of runs: here the cases of the
# other grade.
BENCH_OTHER_CASES := $(if $(G),tests/cases,tests/cases/grade_1200)

bench-selftest:
	@mkdir -p $(BENCH_OUT)/selftest
	python3 scripts/bench_runs.py $(BENCH_DESIGN) $(BENCH_OUT)/selftest rtl/macro/$(BANK).sv
	@printf '%s\n' "-v $(CELL_MODELS)" tb/bench_faults.sv >> $(BENCH_OUT)/selftest/files.f
	@for case in $(BENCH_FAULTS) $(if $(G),$(BENCH_FAULTS$(G))); do \
	  set -- $${case%%|*}; \
	  plusargs=$$(sed -n "s/^$$2 //p" $(BENCH_OUT)/selftest/runs.txt); \
	  [ -n "$$plusargs" ] || { echo "selftest: $(BENCH_DESIGN) has no run $$2"; exit 1; }; \
	  if $(call simulate,$(BENCH_OUT)/selftest/files.f,$(TOP)_tb --top bench_faults,$$plusargs +fault=$$1,$(BENCH_OUT)/selftest/$$1.log) > /dev/null; then \
	    echo "selftest: the run $$2 passed with fault $$1"; exit 1; fi; \
	  grep -q "^REASON .*$${case#*|}" $(BENCH_OUT)/selftest/$$1.log || \
	    { echo "selftest: fault $$1 failed $$2 without '$${case#*|}'"; exit 1; }; \
	  echo "selftest: fault $$1 failed $$2: $$(grep -h -m1 "^REASON" $(BENCH_OUT)/selftest/$$1.log | cut -c8-120)"; \
	done
	@mkdir -p $(BENCH_OUT)/selftest/other
	@if python3 scripts/bench_runs.py $(BENCH_DESIGN) $(BENCH_OUT)/selftest/other rtl/macro/$(BANK).sv \
	    --cases $(BENCH_OTHER_CASES) > $(BENCH_OUT)/selftest/other.out 2>&1; then \
	  echo "selftest: the runs on $(BENCH_OTHER_CASES) were listed"; exit 1; fi
	@grep -h -m1 "the last core period action sets" $(BENCH_OUT)/selftest/other.out || \
	  { cat $(BENCH_OUT)/selftest/other.out; echo "selftest: the cases of the other grade failed for another reason"; exit 1; }
	@echo "selftest: the testbench failed as expected on every fault"

# DESKEW SWEEP
# The deskew range over skew, lane clock phase, leading lane, lane period and the condition before the deskew, on the
# RTL in DESKEW_RTL, at the speed grade DESKEW_GRADE (1125 or 1200, GRADE by default): the grade's design file sets the
# core period of the simulation, the cases end their slow spell at the grade's core period, and the results go to
# build/deskew_sweep at 1125 and build/deskew_sweep_1200 at 1200. The lane edges fall at 8 phases of the core clock at
# 1.125 GHz and at 5 at 1.2 GHz, so the phase count shares no factor with these. Timeouts and overflows are results.
# The target fails only on a run whose deskews cannot be read.
.PHONY: deskew-sweep deskew-sweep-selftest
DESKEW_GRADE := $(GRADE)
DESKEW_RTL := rtl
DESKEW_OUT := $(BUILD)/deskew_sweep$(call grade_suffix,$(DESKEW_GRADE))
DESKEW_DESIGN := designs/$(TOP)$(call grade_suffix,$(DESKEW_GRADE)).json
DESKEW_JOBS := 6
DESKEW_PHASES := $(if $(filter 1200,$(DESKEW_GRADE)),21,15)
deskew_files = mkdir -p $(DESKEW_OUT) && \
  printf '%s\n' $(patsubst rtl/%,$(DESKEW_RTL)/%,$(TOP_RTL) rtl/macro/$(BANK).sv) tb/bongo_trg_tb.sv tb/deskew_monitor.sv \
  "-v $(CELL_MODELS)" > $(DESKEW_OUT)/files.f
deskew_cases = TRG_PACKAGE=$(DESKEW_RTL)/trg_pkg.sv python3 model/deskew_sweep.py --grade $(DESKEW_GRADE) \
  --jobs $(DESKEW_JOBS) --out $(1)

# $(call deskew_run,FILE LIST,MORE TOPS)
deskew_run = python3 scripts/deskew_sweep.py run --files $(1) --design $(DESKEW_DESIGN) --jobs $(DESKEW_JOBS) \
  --command '$(call simulate,$(1),$(TOP)_tb --top deskew_monitor$(2),{plusargs},{log})'

deskew-sweep deskew-sweep-selftest: THREADS := 1

deskew-sweep:
	@$(deskew_files)
	$(call deskew_cases,$(DESKEW_OUT)/cases)
	$(call deskew_run,$(DESKEW_OUT)/files.f) --cases $(DESKEW_OUT)/cases --out $(DESKEW_OUT) --phases $(DESKEW_PHASES)

# One case at one phase must be read. Its log without the deskew lines of one condition, the same with the count
# mended, with a garbled verdict, cut off before its end and with every seek of one condition ended in the quiet phase
# must each fail, and so must a run without vectors, cases
# whose grade line gives another core period than the design, cases without a grade line and a phase count that puts
# two offsets at one phase. With lane 6's overflow flag held low (fault overflow of the testbench self-test), the
# reads after the drops of the slow spell must count as misaligned, also where the design then stays in RUN and the
# run has no deskew after the slow spell.
DESKEW_SELFTEST := $(DESKEW_OUT)/selftest
DESKEW_SELFTEST_CASE := lead6_p1000_s0800
DESKEW_SELFTEST_LOG := $(DESKEW_SELFTEST)/logs/$(DESKEW_SELFTEST_CASE)_ph00.log

deskew-sweep-selftest:
	@$(deskew_files)
	@rm -rf $(DESKEW_SELFTEST) && mkdir -p $(DESKEW_SELFTEST)/missing
	$(call deskew_cases,$(DESKEW_SELFTEST)/cases) --only $(DESKEW_SELFTEST_CASE)
	$(call deskew_run,$(DESKEW_OUT)/files.f) --cases $(DESKEW_SELFTEST)/cases --out $(DESKEW_SELFTEST) --phases 1
	@sed '/^DESKEW condition=lane_reset /d' $(DESKEW_SELFTEST_LOG) > $(DESKEW_SELFTEST)/dropped.log
	@count=$$(grep -c "^DESKEW " $(DESKEW_SELFTEST)/dropped.log); \
	  sed "s/^DESKEW_RUN deskews=[0-9]*/DESKEW_RUN deskews=$$count/" $(DESKEW_SELFTEST)/dropped.log \
	  > $(DESKEW_SELFTEST)/counted.log
	@sed 's/^\(DESKEW condition=slow attempt=1 verdict=\)[a-z]*/\1deskewd/' $(DESKEW_SELFTEST_LOG) \
	  > $(DESKEW_SELFTEST)/garbled.log
	@sed '/^SUMMARY/,$$d' $(DESKEW_SELFTEST_LOG) > $(DESKEW_SELFTEST)/cut.log
	@sed '/^DESKEW condition=lane_reset /{s/verdict=[a-z]*/verdict=interrupted/;s/entered_run=1/entered_run=0/;s/seek_exit=[a-z-]*/seek_exit=other/;s/overflow_lanes=[0-9a-f]*/overflow_lanes=00/;}' \
	  $(DESKEW_SELFTEST_LOG) > $(DESKEW_SELFTEST)/quiet.log
	@for case in "dropped|DESKEW_RUN counts [0-9]* deskews, the log has" "counted|no deskew after lane_reset" \
	    "garbled|unknown verdict deskewd" "cut|no BENCH line" "quiet|besides the drops of the quiet phase"; do \
	  log=$(DESKEW_SELFTEST)/$${case%%|*}.log; \
	  ! cmp -s $$log $(DESKEW_SELFTEST_LOG) || { echo "selftest: $$log is the good log"; exit 1; }; \
	  if python3 scripts/deskew_sweep.py check $$log > $$log.out; then echo "selftest: $$log was read"; exit 1; fi; \
	  grep -q "$${case#*|}" $$log.out || { cat $$log.out; echo "selftest: $$log failed without '$${case#*|}'"; exit 1; }; \
	  echo "selftest: $$(cat $$log.out)"; \
	done
	@{ grep "^# grade " $(DESKEW_SELFTEST)/cases/cases.txt; echo "missing lead6 6 0 1000 800"; } \
	  > $(DESKEW_SELFTEST)/missing/cases.txt
	@if $(call deskew_run,$(DESKEW_OUT)/files.f) --cases $(DESKEW_SELFTEST)/missing --out $(DESKEW_SELFTEST)/missing \
	    --phases 1 > $(DESKEW_SELFTEST)/missing.out; then echo "selftest: the run without vectors was read"; exit 1; fi
	@grep -h "no deskew after reset" $(DESKEW_SELFTEST)/missing.out || \
	  { cat $(DESKEW_SELFTEST)/missing.out; echo "selftest: the run without vectors failed for another reason"; exit 1; }
	@mkdir -p $(DESKEW_SELFTEST)/other $(DESKEW_SELFTEST)/ungraded
	@sed 's/^# grade .*/# grade 1000 core_period_ps 1000/' $(DESKEW_SELFTEST)/cases/cases.txt \
	  > $(DESKEW_SELFTEST)/other/cases.txt
	@grep -v "^# grade " $(DESKEW_SELFTEST)/cases/cases.txt > $(DESKEW_SELFTEST)/ungraded/cases.txt
	@for case in "other 1|the cases restore a core period of 1000 ps" "ungraded 1|gives no grade line" \
	    "cases 40|must have no common factor"; do \
	  set -- $${case%%|*}; \
	  if $(call deskew_run,$(DESKEW_OUT)/files.f) --cases $(DESKEW_SELFTEST)/$$1 --out $(DESKEW_SELFTEST)/$$1_$$2 \
	      --phases $$2 > $(DESKEW_SELFTEST)/$$1_$$2.out 2>&1; then echo "selftest: the run on $$1 at $$2 phases was read"; exit 1; fi; \
	  grep -h "$${case#*|}" $(DESKEW_SELFTEST)/$$1_$$2.out || \
	    { cat $(DESKEW_SELFTEST)/$$1_$$2.out; echo "selftest: the run on $$1 at $$2 phases failed without '$${case#*|}'"; exit 1; }; \
	done
	@{ cat $(DESKEW_OUT)/files.f; echo tb/bench_faults.sv; } > $(DESKEW_SELFTEST)/faults.f
	@$(call deskew_run,$(DESKEW_SELFTEST)/faults.f, --top bench_faults) --cases $(DESKEW_SELFTEST)/cases \
	  --out $(DESKEW_SELFTEST)/fault --phases 1 --plusargs +fault=overflow > $(DESKEW_SELFTEST)/fault.out; \
	grep -h "over the whole run [1-9][0-9]* misaligned reads" $(DESKEW_SELFTEST)/fault.out || \
	  { cat $(DESKEW_SELFTEST)/fault.out; echo "selftest: no misaligned read with lane 6's overflow flag held low"; exit 1; }
	@echo "selftest: the deskew sweep failed as expected on every bad log"

# DESKEW TRACE
# One sweep case again, at the grade and core period of the sweep (DESKEW_GRADE), with the leading lane's buffer, the
# marks, the window, RUN and the reads printed at every core and lane edge from TRACE_FROM to TRACE_TO ns, for example
# the worst case of the sweep on release 1.1's RTL:
# make deskew-trace TRACE_CASE=lead6_p1000_s0784 TRACE_PHASE=118.5 TRACE_FROM=1740 TRACE_TO=1775
.PHONY: deskew-trace
DESKEW_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('$(DESKEW_DESIGN)'))['clocks'][0]['period_ns'])")
TRACE_CASE ?= lead6_p1000_s0784
TRACE_PHASE ?= 118.5
TRACE_LEAD ?= 6
TRACE_LAST ?= 0
TRACE_FROM ?= 1740
TRACE_TO ?= 1775
TRACE_LOG := $(DESKEW_OUT)/trace_$(TRACE_CASE).log

deskew-trace: THREADS := 2
deskew-trace:
	@$(deskew_files)
	@[ -n "$(DESKEW_PERIOD_NS)" ] || { echo "deskew-trace: no core period in $(DESKEW_DESIGN)"; exit 1; }
	@{ cat $(DESKEW_OUT)/files.f; echo tb/deskew_trace.sv; } > $(DESKEW_OUT)/trace_files.f
	@[ -d $(DESKEW_OUT)/cases/$(TRACE_CASE) ] || $(call deskew_cases,$(DESKEW_OUT)/cases) --only $(TRACE_CASE)
	-@$(call simulate,$(DESKEW_OUT)/trace_files.f,$(TOP)_tb --top deskew_monitor --top deskew_trace,+cases=$(DESKEW_OUT)/cases \
	  +test=$(TRACE_CASE) +period_ns=$(DESKEW_PERIOD_NS) +lane_phase_ps=$(TRACE_PHASE) +deskew_lead=$(TRACE_LEAD) \
	  +deskew_late=$(TRACE_LAST) +trace_lead=$(TRACE_LEAD) +trace_last=$(TRACE_LAST) +trace_from_ns=$(TRACE_FROM) \
	  +trace_to_ns=$(TRACE_TO),$(TRACE_LOG))
	@grep -q "^TRACE " $(TRACE_LOG) || { echo "deskew-trace: no trace lines in $(TRACE_LOG)"; exit 1; }
	@grep -h "^TRACE \|^DESKEW " $(TRACE_LOG)

# DESKEW TESTBENCH RUNS
# The top testbench outside sign-off, on the cases of model/deskew_cases.py in tests/cases/deskew_interval, at the core
# period of the grade's design file (GRADE), in build/bench_deskew at 1125 and build/bench_deskew_1200 at 1200. Each
# interval case, one lane late by up to the deskew range and an ordered set after a fixed number of flits, 14 at the
# least, must deskew at the second ordered set after the reset and read every flit from then on. In first_flit_latency
# every flit fires, and every trigger, the first flit of each deskew included, must come within 33 core cycles (the
# testbench's deskew figures). It runs at two lane phases: a run is CASE or CASE:PHASE, with PHASE in ps for
# +lane_phase_ps.
# The short runs put an ordered set after 10 flits with lane 0 18 words late, and after 8 flits with 12 words, closer
# than the link must keep them. Every event of the model is optional there, and any other event fails the run, a failed
# flit's among them, as does a CNT_FAIL or CNT_RESYNC other than 0 at the end. This RTL deskews neither at either
# grade, so the two runs show that it reads no flit with the lanes apart at these intervals and skews, at the
# testbench's own lane phase. They show nothing of a deskew below the interval that completes, or of other intervals,
# skews and phases, and a block that never reads passes them. Release 2.1's deskew joins the lanes of
# short_os8_lane0_12w one interval apart and fails the flits it reads, which the self-test requires. It deskews
# short_os10_lane0_18w at the second ordered set, so that run does not tell the two apart.
.PHONY: deskew-vectors bench-deskew bench-deskew-selftest
DESKEW_CASES := tests/cases/deskew_interval
DESKEW_BENCH_OUT := $(BUILD)/bench_deskew$(G)
DESKEW_BENCH_RUNS := os39_lane4_18w os18_lane3_24w os44_lane3_19w os17_lane5_12w os17_lane0_21w os20_lane6_24w \
  os23_lane1_24w os29_lane0_12w os31_lane5_6w os44_lane1_24w os57_lane1_24w os62_lane5_12w os14_lane7_24w \
  os14_lane2_24w first_flit_latency first_flit_latency:500
DESKEW_BENCH_SHORT := short_os10_lane0_18w short_os8_lane0_12w
DESKEW_BENCH_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])")

# $(call deskew_bench_files,RTL FILES,FILE LIST)
deskew_bench_files = mkdir -p $(dir $(2)) && printf '%s\n' $(1) rtl/macro/$(BANK).sv tb/bongo_trg_tb.sv \
  tb/deskew_monitor.sv "-v $(CELL_MODELS)" > $(2) && \
  { [ -n "$(DESKEW_BENCH_PERIOD)" ] || { echo "no core period in $(BENCH_DESIGN)"; exit 1; }; }

# $(call deskew_bench_run,FILE LIST,CASES,MORE TOPS)
# The run named by the shell's run into the shell's log. Every case but a short one has a deskew_latency line, so every
# run must print the figure of its first flits unless the shell's short is set.
deskew_bench_run = case=$$(echo $$run | cut -d: -f1); phase=$$(echo $$run | cut -s -d: -f2); \
  ( $(call simulate,$(1),$(TOP)_tb$(3),+cases=$(2) +test=$$case +period_ns=$(DESKEW_BENCH_PERIOD)$${phase:+ +lane_phase_ps=$$phase},$$log) ) && \
  { [ -n "$$short" ] || grep -q "^FIGURE latency_cycles_deskew_first " $$log || \
    { echo "no figure of the first flits in $$log"; false; }; }

# The cases are generated files, committed with their generator.
deskew-vectors:
	python3 model/deskew_cases.py --out $(DESKEW_CASES)

bench-deskew:
	@$(call deskew_bench_files,$(TOP_RTL),$(DESKEW_BENCH_OUT)/files.f)
	@status=0; for entry in $(DESKEW_BENCH_RUNS) $(addprefix short/,$(DESKEW_BENCH_SHORT)); do \
	  run=$${entry#short/}; short=$$([ $$run = $$entry ] || echo 1); \
	  log=$(DESKEW_BENCH_OUT)/$$(echo $$run | tr : _).log; \
	  printf '%s: ' $$run; \
	  { $(call deskew_bench_run,$(DESKEW_BENCH_OUT)/files.f,$(DESKEW_CASES)); } || status=1; \
	  grep -h "^REASON\|^NOTE deskews" $$log; \
	  [ -z "$$short" ] || grep -h "^SUMMARY" $$log; \
	done; exit $$status

# On release 2.1's deskew, flit_ctrl.sv of DESKEW_RELEASE_COMMIT beside the rest of the RTL, each run of the grade's
# lists must fail for its reason: the interval runs on their events, because the deskew comes late or never,
# first_flit_latency at 1.2 GHz on the latency of a first flit, and short_os8_lane0_12w at both grades on a failed
# flit's event. The deskew monitor runs beside the testbench and counts the seeks that timed out. At 1.125 GHz the
# release's first flits stay within 33 cycles (up to 32.90 in first_flit_latency at four lane phases), so
# first_flit_latency is not listed there. The interval runs missing from a grade's list deskew at the second ordered
# set on the release at that grade too. A copy of first_flit_latency without its latency_ref lines must fail for them,
# and one without its deskew_latency line, which the testbench passes, must fail for its missing figures.
DESKEW_RELEASE_COMMIT := 77ea1e6
DESKEW_BENCH_SELFTEST := $(DESKEW_BENCH_OUT)/selftest
DESKEW_SELFTEST_EVENTS_1125 := os18_lane3_24w os17_lane5_12w os23_lane1_24w os29_lane0_12w os44_lane1_24w \
  os57_lane1_24w os62_lane5_12w os14_lane2_24w
DESKEW_SELFTEST_EVENTS_1200 := os39_lane4_18w os44_lane3_19w os17_lane0_21w os20_lane6_24w os23_lane1_24w \
  os29_lane0_12w os31_lane5_6w os44_lane1_24w
DESKEW_SELFTEST_LATENCY_1125 :=
DESKEW_SELFTEST_LATENCY_1200 := first_flit_latency first_flit_latency:500
DESKEW_SELFTEST_FLITS := short_os8_lane0_12w

bench-deskew-selftest:
	@rm -rf $(DESKEW_BENCH_SELFTEST) && mkdir -p $(DESKEW_BENCH_SELFTEST)/rtl $(DESKEW_BENCH_SELFTEST)/cases
	@git show $(DESKEW_RELEASE_COMMIT):rtl/flit_ctrl.sv > $(DESKEW_BENCH_SELFTEST)/rtl/flit_ctrl.sv
	@! cmp -s rtl/flit_ctrl.sv $(DESKEW_BENCH_SELFTEST)/rtl/flit_ctrl.sv || { echo "selftest: rtl/flit_ctrl.sv is the release's"; exit 1; }
	@$(call deskew_bench_files,$(patsubst rtl/flit_ctrl.sv,$(DESKEW_BENCH_SELFTEST)/rtl/flit_ctrl.sv,$(TOP_RTL)),$(DESKEW_BENCH_SELFTEST)/release.f)
	@for entry in $(foreach run,$(DESKEW_SELFTEST_EVENTS_$(GRADE)),"$(run)|events") \
	    $(foreach run,$(DESKEW_SELFTEST_LATENCY_$(GRADE)),"$(run)|latency") \
	    $(foreach run,$(DESKEW_SELFTEST_FLITS),"$(run)|flits"); do \
	  run=$${entry%%|*}; short=; log=$(DESKEW_BENCH_SELFTEST)/$$(echo $$run | tr : _).log; \
	  case $${entry#*|} in \
	    events) reason="^REASON event: ";; \
	    flits) short=1; reason="^ERROR .* event: event [0-9]* unexpected: [0-9a-f]* (trig [01] fail 1 ";; \
	    *) reason="^REASON figure: latency [0-9]* core cycles at seq [0-9]* (first flit of a deskew) exceeds 33";; \
	  esac; \
	  if { $(call deskew_bench_run,$(DESKEW_BENCH_SELFTEST)/release.f,$(DESKEW_CASES), --top deskew_monitor); } > /dev/null; then \
	    echo "selftest: $$run passed on the release's deskew"; exit 1; fi; \
	  grep -q "$$reason" $$log || { echo "selftest: $$run failed on the release's deskew without '$$reason'"; exit 1; }; \
	  echo "selftest: $$run failed, seek timeouts $$(grep -c "^DESKEW .* verdict=timeout" $$log): $$(grep -h -m1 "$$reason" $$log | cut -c1-150)"; \
	done
	@cp -r $(DESKEW_CASES)/first_flit_latency $(DESKEW_BENCH_SELFTEST)/cases/unreferenced
	@cp -r $(DESKEW_CASES)/first_flit_latency $(DESKEW_BENCH_SELFTEST)/cases/unmeasured
	@sed -i '/^latency_ref /d' $(DESKEW_BENCH_SELFTEST)/cases/unreferenced/run.txt
	@sed -i '/^deskew_latency$$/d' $(DESKEW_BENCH_SELFTEST)/cases/unmeasured/run.txt
	@for name in unreferenced unmeasured; do \
	  ! cmp -s $(DESKEW_CASES)/first_flit_latency/run.txt $(DESKEW_BENCH_SELFTEST)/cases/$$name/run.txt || \
	    { echo "selftest: the copy $$name is unchanged"; exit 1; }; \
	done
	@$(call deskew_bench_files,$(TOP_RTL),$(DESKEW_BENCH_SELFTEST)/files.f)
	@for entry in "unreferenced|^REASON figure: run.txt gives no latency_ref for the first flit of a deskew" \
	    "unmeasured|^no figure of the first flits in"; do \
	  run=$${entry%%|*}; log=$(DESKEW_BENCH_SELFTEST)/$$run.log; \
	  if { $(call deskew_bench_run,$(DESKEW_BENCH_SELFTEST)/files.f,$(DESKEW_BENCH_SELFTEST)/cases); } > $$log.out; then \
	    echo "selftest: the copy $$run passed"; exit 1; fi; \
	  cat $$log >> $$log.out; \
	  grep -q "$${entry#*|}" $$log.out || { echo "selftest: the copy $$run failed without '$${entry#*|}'"; exit 1; }; \
	  echo "selftest: the copy $$run failed: $$(grep -h -m1 "$${entry#*|}" $$log.out | cut -c1-150)"; \
	done
	@echo "selftest: the deskew runs failed as expected on every bad input"

# PARTITION TESTBENCH
# The partition alone on one lane's words, for what the top leaves unseen, with the core clock of the grade's
# partition design file (GRADE). The run with +corrupt expects wrong words, sums, overflow and aligned levels and a
# buffer in use while the lane hunts, and must fail each check.
LANE_BENCH_CHECKS := word sums hold overflow aligned hunt
LANE_BENCH_PERIOD = $(shell python3 -c "import json; print(json.load(open('designs/$(LANE)$(G).json'))['clocks'][0]['period_ns'])")
lane_bench_files = mkdir -p $(BENCH_OUT) && printf '%s\n' $(LANE_RTL) tb/trg_lane_tb.sv \
  "-v $(CELL_MODELS)" > $(BENCH_OUT)/lane_files.f && \
  { [ -n "$(LANE_BENCH_PERIOD)" ] || { echo "no core period in designs/$(LANE)$(G).json"; exit 1; }; }

bench-lane:
	@$(lane_bench_files)
	@( $(call simulate,$(BENCH_OUT)/lane_files.f,trg_lane_tb,+test=lane_unit +period_ns=$(LANE_BENCH_PERIOD),$(BENCH_OUT)/lane_unit.log) ); \
	status=$$?; grep -h "^SUMMARY" $(BENCH_OUT)/lane_unit.log; exit $$status

bench-lane-selftest:
	@$(lane_bench_files)
	@if $(call simulate,$(BENCH_OUT)/lane_files.f,trg_lane_tb,+test=lane_unit +corrupt +period_ns=$(LANE_BENCH_PERIOD),$(BENCH_OUT)/lane_corrupt.log); then \
	  echo "bench-lane-selftest: the corrupted run passed"; exit 1; fi
	@for check in $(LANE_BENCH_CHECKS); do \
	  grep -q "^ERROR .* $$check: " $(BENCH_OUT)/lane_corrupt.log || { echo "bench-lane-selftest: no '$$check' failure"; exit 1; }; \
	  echo "selftest: $$(grep -h -m1 "^ERROR .* $$check: " $(BENCH_OUT)/lane_corrupt.log | cut -c1-120)"; \
	done
	@echo "selftest: the partition testbench failed every check as expected"

# ELASTIC BUFFER UNIT TEST
# Words in order across pointer wraps, one-bit Gray steps of both pointers and the overflow flag, at the smallest,
# planned and chosen depths. The run with +corrupt expects wrong words and codes and must fail each check.
UNIT_OUT := $(BUILD)/unit
EB_UNIT_FILES := rtl/trg_pkg.sv rtl/trg_sync.sv rtl/trg_clock_gate.sv rtl/lane_eb.sv tb/lane_eb_tb.sv

unit-eb:
	@mkdir -p $(UNIT_OUT)
	@for depth in 16 24 32; do \
	  echo "elastic buffer, depth $$depth"; \
	  $(call simulate_unit,$(EB_UNIT_FILES),lane_eb_tb,DEPTH=$$depth,,$(UNIT_OUT)/eb_$$depth.log) || exit 1; \
	done
	@echo "elastic buffer, depth 24, corrupted expectation"
	@if $(call simulate_unit,$(EB_UNIT_FILES),lane_eb_tb,DEPTH=24,+corrupt,$(UNIT_OUT)/eb_corrupt.log); then \
	  echo "unit-eb: the corrupted run passed, so the comparison does not work"; exit 1; fi
	@for check in "FAIL word" "FAIL write pointer" "FAIL read pointer"; do \
	  grep -q "^$$check" $(UNIT_OUT)/eb_corrupt.log || { echo "unit-eb: no '$$check' in the corrupted run"; exit 1; }; \
	done

# FOUR-STATE CHECK AFTER RESET
# The top from unknown registers on the workload's lane words and ring frames, with the free inputs X. Control outputs
# must be known from the first clock edge in reset on, and data outputs while their valid is high.
XCHECK_OUT := $(BUILD)/xcheck
XCHECK_THREADS := 2
xcheck_files = mkdir -p $(XCHECK_OUT) && \
  printf '%s\n' $(TOP_RTL) rtl/macro/$(BANK).sv tb/xcheck_tb.sv "-v $(CELL_MODELS)" \
  > $(XCHECK_OUT)/files.f
XCHECK_CASE := +case=tests/cases/workload

xcheck:
	@$(xcheck_files)
	@( $(call simulate_xcheck,$(XCHECK_OUT)/files.f,xcheck_tb,$(XCHECK_CASE),$(XCHECK_OUT)/workload.log) ); \
	status=$$?; grep -h "^FAIL\|^CHECK [a-z_]*:\|^SUMMARY" $(XCHECK_OUT)/workload.log; exit $$status

# Each fault must fail on its own output: the flit slot register without its reset on the strobe, one X frame flag
# from the host on the ring output, and X seq fields on the event bus. A missing run folder must fail too.
XCHECK_FAULTS := slot:trig_strobe frame:ring_out_frame seq:trig_event

xcheck-selftest:
	@$(xcheck_files)
	@for entry in $(XCHECK_FAULTS); do \
	  fault=$${entry%%:*}; output=$${entry#*:}; \
	  echo "fault $$fault"; \
	  if $(call simulate_xcheck,$(XCHECK_OUT)/files.f,xcheck_tb,$(XCHECK_CASE) +fault=$$fault,$(XCHECK_OUT)/fault_$$fault.log); then \
	    echo "xcheck-selftest: the run with fault $$fault passed"; exit 1; fi; \
	  grep -m 3 "^FAIL" $(XCHECK_OUT)/fault_$$fault.log; \
	  grep -q "^FAIL .* $$output \(unknown\|changed\)" $(XCHECK_OUT)/fault_$$fault.log || \
	    { echo "xcheck-selftest: no failure of $$output with fault $$fault"; exit 1; }; \
	done
	@echo "missing run folder"
	@if $(call simulate_xcheck,$(XCHECK_OUT)/files.f,xcheck_tb,+case=$(XCHECK_OUT)/missing,$(XCHECK_OUT)/missing.log); then \
	  echo "xcheck-selftest: the run without vectors passed"; exit 1; fi
	@grep -m 3 "^FAIL" $(XCHECK_OUT)/missing.log
	@grep -q "^FAIL .* cannot open" $(XCHECK_OUT)/missing.log || { echo "xcheck-selftest: no failure to read"; exit 1; }
	@echo "selftest: the four-state check failed as expected on every fault"

# SCAN SHIFT
# The routed partition netlist in shift mode, with lengths and inversions traced from the netlist and matched against
# the stitching lines of the placement log. The kit models only the RVT flavour, so a copy of the netlist names every
# cell by its RVT twin, which has the same function. The layout is not rebuilt here (make final-lane).
SCAN_OUT := $(BUILD)/scan
SCAN_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
scan_chains = python3 scripts/scan_chains.py --netlist $(LANE_OUT)/6_final.v --report $(1) --out $(2) $(3)

$(SCAN_OUT)/$(LANE).v: $(LANE_OUT)/6_final.v
	@mkdir -p $(SCAN_OUT)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $< > $@

scan-lane: $(SCAN_OUT)/$(LANE).v
	$(call scan_chains,$(LANE_OUT)/3_place.log,$(SCAN_OUT)/chains.f)
	@( $(call simulate_netlist,$(SCAN_OUT)/$(LANE).v tb/scan_shift_tb.sv,scan_shift_tb,$(SCAN_MODELS),$(SCAN_OUT)/chains.f,$(SCAN_OUT)/shift.log) ); \
	status=$$?; grep -h "^PASS\|^FAIL\|^SUMMARY" $(SCAN_OUT)/shift.log; exit $$status

# Chain 4 expected one flop longer must fail in the simulation, alone. The trace must fail without a chain report
# and on a log without stitching lines.
scan-lane-selftest: $(SCAN_OUT)/$(LANE).v
	$(call scan_chains,$(LANE_OUT)/3_place.log,$(SCAN_OUT)/chains_long.f,--offset 4:1)
	@if $(call simulate_netlist,$(SCAN_OUT)/$(LANE).v tb/scan_shift_tb.sv,scan_shift_tb,$(SCAN_MODELS),$(SCAN_OUT)/chains_long.f,$(SCAN_OUT)/shift_long.log); then \
	  echo "selftest: the run with chain 4 one flop long passed"; exit 1; fi
	@grep -h "^FAIL\|^SUMMARY" $(SCAN_OUT)/shift_long.log
	@[ "$$(grep -c "^FAIL" $(SCAN_OUT)/shift_long.log)" -eq 1 ] && grep -q "^FAIL chain 4:" $(SCAN_OUT)/shift_long.log || \
	  { echo "selftest: expected a failure of chain 4 alone"; exit 1; }
	@for report in $(SCAN_OUT)/missing.log $(LANE_OUT)/1_floorplan.log; do \
	  if $(call scan_chains,$$report,$(SCAN_OUT)/chains_unread.f); then \
	    echo "selftest: the trace passed with $$report as chain report"; exit 1; fi; \
	done
	@echo "selftest: the scan shift failed as expected on every bad input"

# SCAN SHIFT OF THE TOP
# The routed top netlist with the routed partition netlist in each of its eight instances and the bank's simulation
# model. Chains 20 to 99 run through the partitions, so their lengths and inversions are traced through the partition
# netlist and matched against both placement logs. Cells are renamed to their RVT twins as for scan-lane.
SCAN_TOP_OUT := $(BUILD)/scan_top
SCAN_TOP_FILES = $(SCAN_TOP_OUT)/$(TOP).v $(SCAN_TOP_OUT)/$(LANE).v rtl/macro/$(BANK).sv -D SCAN_TOP tb/scan_shift_tb.sv
scan_top_chains = python3 scripts/scan_chains.py --netlist $(BUILD)/$(TOP)/$(TOP_FINAL).v --report $(1) \
  --block $(LANE_OUT)/6_final.v:$(2) --out $(3) $(4)

$(SCAN_TOP_OUT)/$(TOP).v: $(BUILD)/$(TOP)/$(TOP_FINAL).v
	@mkdir -p $(SCAN_TOP_OUT)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $< > $@

$(SCAN_TOP_OUT)/$(LANE).v: $(LANE_OUT)/6_final.v
	@mkdir -p $(SCAN_TOP_OUT)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $< > $@

scan-top: $(SCAN_TOP_OUT)/$(TOP).v $(SCAN_TOP_OUT)/$(LANE).v
	$(call scan_top_chains,$(BUILD)/$(TOP)/3_place.log,$(LANE_OUT)/3_place.log,$(SCAN_TOP_OUT)/chains.f)
	@( $(call simulate_netlist,$(SCAN_TOP_FILES),scan_shift_tb,$(SCAN_MODELS),$(SCAN_TOP_OUT)/chains.f,$(SCAN_TOP_OUT)/shift.log) ); \
	status=$$?; grep -h "^FAIL\|^SUMMARY" $(SCAN_TOP_OUT)/shift.log; exit $$status

# Chain 64 (lane 4, partition chain 4) expected one flop longer must fail in the simulation, alone. The trace must
# fail without the top's chain report, on its floorplan log, which has no stitching lines, and on the partition's,
# and where the netlist assigns a scan output from another net, on a copy that assigns it from an undriven one.
scan-top-selftest: $(SCAN_TOP_OUT)/$(TOP).v $(SCAN_TOP_OUT)/$(LANE).v
	$(call scan_top_chains,$(BUILD)/$(TOP)/3_place.log,$(LANE_OUT)/3_place.log,$(SCAN_TOP_OUT)/chains_long.f,--offset 64:1)
	@if $(call simulate_netlist,$(SCAN_TOP_FILES),scan_shift_tb,$(SCAN_MODELS),$(SCAN_TOP_OUT)/chains_long.f,$(SCAN_TOP_OUT)/shift_long.log); then \
	  echo "selftest: the run with chain 64 one flop long passed"; exit 1; fi
	@grep -h "^FAIL\|^SUMMARY" $(SCAN_TOP_OUT)/shift_long.log
	@[ "$$(grep -c "^FAIL" $(SCAN_TOP_OUT)/shift_long.log)" -eq 1 ] && grep -q "^FAIL chain 64:" $(SCAN_TOP_OUT)/shift_long.log || \
	  { echo "selftest: expected a failure of chain 64 alone"; exit 1; }
	@for reports in "$(SCAN_TOP_OUT)/missing.log $(LANE_OUT)/3_place.log" "$(BUILD)/$(TOP)/1_floorplan.log $(LANE_OUT)/3_place.log" \
	    "$(BUILD)/$(TOP)/3_place.log $(LANE_OUT)/1_floorplan.log"; do \
	  set -- $$reports; \
	  if $(call scan_top_chains,$$1,$$2,$(SCAN_TOP_OUT)/chains_unread.f) > $(SCAN_TOP_OUT)/unread.log; then \
	    echo "selftest: the trace passed with $$reports as chain reports"; exit 1; fi; \
	  grep -h "^FAIL" $(SCAN_TOP_OUT)/unread.log; \
	done
	@if grep -q "^ *assign scan_out" $(BUILD)/$(TOP)/$(TOP_FINAL).v; then \
	  sed -E 's/^( *assign scan_out\[[0-9]+\] = )[^;]+;/\1no_such_net;/' $(BUILD)/$(TOP)/$(TOP_FINAL).v > $(SCAN_TOP_OUT)/unassigned.v; \
	  if python3 scripts/scan_chains.py --netlist $(SCAN_TOP_OUT)/unassigned.v --report $(BUILD)/$(TOP)/3_place.log \
	      --block $(LANE_OUT)/6_final.v:$(LANE_OUT)/3_place.log --out $(SCAN_TOP_OUT)/chains_unread.f > $(SCAN_TOP_OUT)/unread.log; then \
	    echo "selftest: the trace passed with a scan output assigned from an undriven net"; exit 1; fi; \
	  grep -h "^FAIL" $(SCAN_TOP_OUT)/unread.log; \
	else echo "selftest: no scan output is assigned in this netlist, so the assignment case did not run"; fi
	@echo "selftest: the scan shift of the top failed as expected on every bad input"

# SIGN-OFF, EARLY CHECKS
early: early-lane early-top

early-lane: $(LANE_OUT)/3_place.odb
	signoff run signoff/$(LANE)$(G).toml --early $(LANE_OUT)/3_place.def --out $(BUILD)/signoff/early-$(LANE)$(G)

early-top: $(SYNTH_TOP)/$(TOP).v
	signoff run signoff/$(TOP)$(G).toml --early $(SYNTH_TOP)/$(TOP).v --out $(BUILD)/signoff/early-$(TOP)$(G)

check-floorplan: $(LANE_OUT)/3_place.odb
	python3 scripts/check_floorplan.py --def $(LANE_OUT)/3_place.def --lef $(SC_LEF) --settings flow/settings.mk

# The check must fail on a layout with known faults, naming each, and on inputs that it cannot read.
FLOORPLAN_CASE := tests/cases/check_floorplan
check-floorplan-selftest:
	@out=$$(python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/bad.def --lef $(SC_LEF) \
	  --settings $(FLOORPLAN_CASE)/bad.mk); status=$$?; echo "$$out"; \
	[ $$status -eq 1 ] || { echo "selftest: exit $$status on the bad layout, expected 1"; exit 1; }; \
	while read -r fault; do \
	  echo "$$out" | grep -qF "FAIL  $$fault" || { echo "selftest: no failure '$$fault'"; exit 1; }; \
	done < $(FLOORPLAN_CASE)/expected.txt
	@for inputs in "$(FLOORPLAN_CASE)/bad.def $(FLOORPLAN_CASE)/unread.mk" "$(FLOORPLAN_CASE)/missing.def flow/settings.mk"; do \
	  set -- $$inputs; \
	  out=$$(python3 scripts/check_floorplan.py --def $$1 --lef $(SC_LEF) --settings $$2); status=$$?; echo "$$out"; \
	  [ $$status -eq 1 ] && echo "$$out" | grep -q "^FAIL  cannot read the inputs" || \
	    { echo "selftest: exit $$status on $$inputs, expected a failure to read"; exit 1; }; \
	done
	@echo "selftest: the floorplan check failed as expected on every bad input"

# The grid stages place the pins clear of the supply shapes and check it. A ring output moved onto a supply via's
# landing at the top's right edge must fail that check.
pin-clearance-selftest: $(BUILD)/$(TOP)/2_pdn.odb
	@mkdir -p $(BUILD)/pin_clearance
	$(call layout,scripts/pin_clearance_selftest.tcl,$(BUILD)/pin_clearance/selftest.log,RESULTS_DIR=$(BUILD)/pin_clearance \
	  REPORTS_DIR=$(BUILD)/pin_clearance PDN_DB=$(BUILD)/$(TOP)/2_pdn.odb)
	@grep -h "^selftest" $(BUILD)/pin_clearance/selftest.log

check-clock-tree: $(LANE_OUT)/6_final.odb
	python3 scripts/clock_tree.py --arrivals $(LANE_OUT)/reports/6_final_clock.tsv --schedule flow/lane/skew_schedule.txt \
	  --def $(LANE_OUT)/6_final.def --lef $(SC_LEF)

# The top's arrivals count each partition's own tree into its clock pins, so the tree is judged across the hierarchy.
check-clock-tree-top: $(BUILD)/$(TOP)/$(TOP_FINAL).odb
	python3 scripts/clock_tree.py --arrivals $(BUILD)/$(TOP)/reports/$(TOP_FINAL)_clock.tsv --schedule flow/top/skew_schedule.txt \
	  --def $(BUILD)/$(TOP)/$(TOP_FINAL).def --lef $(SC_LEF) $(BANK_LEF) $(LANE_OUT)/$(LANE).lef

# The check must fail on arrivals and cells with known faults, naming each, and on inputs that it cannot read.
CLOCK_CASE := tests/cases/clock_tree
check-clock-tree-selftest:
	@out=$$(python3 scripts/clock_tree.py --arrivals $(CLOCK_CASE)/bad.tsv --schedule $(CLOCK_CASE)/schedule.txt \
	  --def $(CLOCK_CASE)/bad.def --lef $(SC_LEF)); status=$$?; echo "$$out"; \
	[ $$status -eq 1 ] || { echo "selftest: exit $$status on the bad tree, expected 1"; exit 1; }; \
	while read -r fault; do \
	  echo "$$out" | grep -qF "FAIL  $$fault" || { echo "selftest: no failure '$$fault'"; exit 1; }; \
	done < $(CLOCK_CASE)/expected.txt
	@for arrivals in $(CLOCK_CASE)/unread.tsv $(CLOCK_CASE)/missing.tsv; do \
	  out=$$(python3 scripts/clock_tree.py --arrivals $$arrivals --schedule $(CLOCK_CASE)/schedule.txt \
	    --def $(CLOCK_CASE)/bad.def --lef $(SC_LEF)); status=$$?; echo "$$out"; \
	  [ $$status -eq 1 ] && echo "$$out" | grep -q "^FAIL  cannot read the inputs" || \
	    { echo "selftest: exit $$status on $$arrivals, expected a failure to read"; exit 1; }; \
	done
	@echo "selftest: the clock tree check failed as expected on every bad input"

# RESET AND LOAD PATHS
# The cones of the endpoints that several registers must see at the same reset edge, and of node 8's load, in both
# levels' synthesized netlists against the rules in constraints/reset_paths.txt. The self-test's netlists must each
# fail for the reason its case table gives.
.PHONY: check-reset-paths check-reset-paths-selftest
RESET_PATHS := python3 scripts/reset_paths.py --rules constraints/reset_paths.txt --liberty $(SLOW_LIBS) $(BANK_LIB)
check-reset-paths: $(SYNTH_LANE)/$(LANE).v $(SYNTH_TOP)/$(TOP).v
	$(RESET_PATHS) --netlist $(SYNTH_LANE)/$(LANE).v $(SYNTH_TOP)/$(TOP).v

check-reset-paths-selftest:
	$(RESET_PATHS) --selftest tests/cases/reset_paths

# LAYOUT TARGETS
# The targets that sign-off does not measure, on the placed and final layouts and the IR reports of the last whole
# sign-off runs.
METRICS_OUT := $(BUILD)/metrics$(G)
metrics:
	python3 scripts/level_metrics.py --lef $(TECH_LEF) $(SC_LEF) $(BANK_LEF) --partition-lef $(LANE_OUT)/$(LANE).lef \
	  --lane-def $(LANE_OUT)/6_final.def --top-def $(BUILD)/$(TOP)/$(TOP_FINAL).def \
	  --lane-place-def $(LANE_OUT)/3_place.def --top-place-def $(BUILD)/$(TOP)/3_place.def \
	  --lane-ir $(BUILD)/signoff/$(LANE)$(G) --top-ir $(BUILD)/signoff/$(TOP)$(G) --out $(METRICS_OUT)

# The good layouts must pass, each spoiled copy must fail on its own metric alone, and a copy changed only in what
# is not judged, or within a limit, must pass.
metrics-selftest:
	python3 scripts/level_metrics.py --selftest tests/cases/level_metrics --lef $(TECH_LEF) $(SC_LEF) --out $(METRICS_OUT)/selftest

# POWER BREAKDOWN
# Sign-off's power figures of the last whole sign-off run of each configuration, and its instances by clock domain,
# unit and cell class, the largest groups, the flip-flops with a load enable and the clock gating candidates. Every
# run is read in full; a run that cannot be read fails the target after the others have reported.
POWER_OUT := $(BUILD)/power
POWER_RUNS := $(LANE) $(LANE)_1200 $(TOP) $(TOP)_1200
.PHONY: power-breakdown power-breakdown-selftest
power-breakdown:
	@mkdir -p $(POWER_OUT)
	@status=0; for run in $(POWER_RUNS); do \
	  python3 scripts/power_breakdown.py $(BUILD)/signoff/$$run --out $(POWER_OUT)/$$run.txt || status=1; \
	done; exit $$status

# The hand-made run folders must pass with their expected figures, and each bad copy must fail for its own reason.
power-breakdown-selftest:
	python3 scripts/power_breakdown.py --selftest tests/cases/power_breakdown --out $(POWER_OUT)/selftest

# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command on each, one level at a time, then the project's own checks of
# what the command does not measure, and the hand-off views with their read-back and the GDS against its outline and
# LEF. Run with -k, so that every check reports after one fails.
signoff: signoff-lanes signoff-tops check-clock-tree check-clock-tree-top scan-lane scan-top xcheck metrics flat-timing \
    check-reset-paths check-reset-paths-selftest \
    signoff-1200 views views-check check-gds equiv-top

# Both grades' sign-off runs of a level side by side, each at THREADS, then the status of each.
# $(call signoff_pair,LEVEL TARGET)
define signoff_pair
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory GRADE=1125 $(1) > $(BUILD)/$(1)-1125.log 2>&1 & first=$$!; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory GRADE=1200 $(1) > $(BUILD)/$(1)-1200.log 2>&1 & second=$$!; \
	wait $$first; status_first=$$?; wait $$second; status_second=$$?; \
	for grade in 1125 1200; do echo "== $(1), grade $$grade"; grep -h "^SIGNOFF\|^FAIL\|^ERROR\|^figures" $(BUILD)/$(1)-$$grade.log; done; \
	[ $$status_first -eq 0 ] && [ $$status_second -eq 0 ]
endef

.PHONY: signoff-lanes signoff-tops
signoff-lanes: $(LANE_OUT)/6_final.gds views-lane
	$(call signoff_pair,signoff-lane)

signoff-tops: $(BUILD)/$(TOP)/$(TOP_FINAL).gds $(SYNTH_TOP)/$(TOP).v views-lane
	$(call signoff_pair,signoff-top)

# The own checks that depend on the core period, at the 1.2 GHz grade, on the same layout.
signoff-1200:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) GRADE=1200 metrics flat-timing

signoff-top: $(BUILD)/$(TOP)/$(TOP_FINAL).gds $(SYNTH_TOP)/$(TOP).v views-lane
	signoff run signoff/$(TOP)$(G).toml -j $(THREADS) --record --out $(BUILD)/signoff/$(TOP)$(G)

# FLAT TIMING
# The top's routed netlist with the partition's under each instance and the parasitics of both sign-off runs, in one
# session for each mode and corner, then compared with the top's sign-off. Every session runs, and the target fails
# after the comparison if any of them failed.
FLAT_OUT := $(BUILD)/flat$(G)
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_LAYOUTS = --top-layout $(BUILD)/$(TOP)/$(TOP_FINAL).def --lane-layout $(LANE_OUT)/6_final.def
TOP_SIGNOFF := $(BUILD)/signoff/$(TOP)$(G)
LANE_SIGNOFF := $(BUILD)/signoff/$(LANE)$(G)
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_top_sdc = constraints/$(TOP).$(1).sdc
flat_lane_spef = $(LANE_SIGNOFF)/parasitics/$(1).spef
flat_env = CORE_GRADE=$(GRADE) FLAT_MODE=$(call flat_mode,$(1)) FLAT_CORNER=$(call flat_corner,$(1)) FLAT_OUT=$(FLAT_OUT)/$(1) \
	LIB_FILES="$(call corner_lib_files,$(call flat_corner,$(1))) $(BANK_LIB)" \
	TOP_NETLIST=$(BUILD)/$(TOP)/$(TOP_FINAL).v LANE_NETLIST=$(LANE_OUT)/6_final.v \
	TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(call flat_corner,$(1)).spef LANE_SPEF=$(call flat_lane_spef,$(call flat_corner,$(1))) \
	TOP_SDC=$(call flat_top_sdc,$(call flat_mode,$(1))) LANE_SDC=constraints/$(LANE).$(call flat_mode,$(1)).sdc

.PHONY: flat-timing flat-timing-selftest
flat-timing:
	@status=0; for run in $(FLAT_RUNS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-run-$$run || status=1; \
	done; \
	python3 scripts/flat_timing.py --flat $(FLAT_OUT) --top-signoff $(TOP_SIGNOFF) --lane-signoff $(LANE_SIGNOFF) \
	  $(FLAT_LAYOUTS) --runs $(FLAT_RUNS) --out $(FLAT_OUT)/comparison.txt || status=1; \
	exit $$status

flat-run-%: THREADS := 4
flat-run-%:
	@mkdir -p $(FLAT_OUT)/$*
	$(call layout,scripts/flat_timing.tcl,$(FLAT_OUT)/$*/flat.log,$(call flat_env,$*))

# At func SS the check must fail on a missing partition SPEF, on a SPEF net that the netlist lacks, on a core clock
# 200 ps shorter, on trigger outputs without a delay and on ring outputs behind a held ring clock, each for that
# reason. The registers behind the held clock must count as explained, and the comparison must fail on the run
# without a result.
FLAT_SELFTEST := $(FLAT_OUT)/selftest
flat-timing-selftest:
	@rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	@{ cat $(call flat_lane_spef,SS); printf '\n*D_NET no_such_net 0.001\n*CONN\n*END\n'; } > $(FLAT_SELFTEST)/unread.spef
	@sed 's/-name core_clk -period $$core_period /-name core_clk -period [expr {$$core_period - 200}] /' $(call flat_top_sdc,func) \
	  > $(FLAT_SELFTEST)/short.sdc
	@! cmp -s $(call flat_top_sdc,func) $(FLAT_SELFTEST)/short.sdc || { echo "selftest: no core clock to shorten"; exit 1; }
	@grep -v 'set_output_delay .*trig_event' $(call flat_top_sdc,func) > $(FLAT_SELFTEST)/open.sdc
	@{ cat $(call flat_top_sdc,func); echo 'set_case_analysis 0 [get_ports ring_clk]'; } > $(FLAT_SELFTEST)/held.sdc
	@for case in "missing flat_lane_spef=$(FLAT_SELFTEST)/missing.spef|missing input LANE_SPEF" \
	  "unread flat_lane_spef=$(FLAT_SELFTEST)/unread.spef|^FAIL  [0-9]* SPEF lines not read" \
	  "short flat_top_sdc=$(FLAT_SELFTEST)/short.sdc|^FAIL  setup misses" \
	  "open flat_top_sdc=$(FLAT_SELFTEST)/open.sdc|^FAIL  [0-9]* unconstrained endpoints, such as .trig_event" \
	  "held flat_top_sdc=$(FLAT_SELFTEST)/held.sdc|^FAIL  [0-9]* unconstrained endpoints, such as .ring_out"; do \
	  set -- $${case%%|*}; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-run-func_SS FLAT_OUT=$(FLAT_SELFTEST)/$$1 $$2 \
	      > $(FLAT_SELFTEST)/$$1.out 2>&1; then \
	    echo "selftest: the run '$$1' passed"; exit 1; fi; \
	  grep -q "$${case#*|}" $(FLAT_SELFTEST)/$$1/func_SS/flat.log || \
	    { echo "selftest: the run '$$1' failed without '$${case#*|}'"; exit 1; }; \
	  echo "selftest: '$$1' failed: $$(grep -h -m1 "$${case#*|}" $(FLAT_SELFTEST)/$$1/func_SS/flat.log | cut -c1-120)"; \
	done
	@grep -h "^Unconstrained endpoints: [0-9]*, [1-9][0-9]* of them" $(FLAT_SELFTEST)/held/func_SS/flat.log || \
	  { echo "selftest: no register behind the held ring clock counted as explained"; exit 1; }
	@if python3 scripts/flat_timing.py --flat $(FLAT_SELFTEST)/missing --top-signoff $(TOP_SIGNOFF) \
	    --lane-signoff $(LANE_SIGNOFF) $(FLAT_LAYOUTS) --runs func_SS > $(FLAT_SELFTEST)/compare.out 2>&1; then \
	  echo "selftest: the comparison passed without a flat result"; exit 1; fi
	@grep -h "^FAIL  func_SS: no result" $(FLAT_SELFTEST)/compare.out || \
	  { echo "selftest: the comparison failed without naming the missing result"; exit 1; }
	@if python3 scripts/flat_timing.py --flat $(FLAT_OUT) --top-signoff $(TOP_SIGNOFF) --lane-signoff $(LANE_SIGNOFF) \
	    --top-layout $(LANE_OUT)/6_final.def --lane-layout $(LANE_OUT)/6_final.def --runs $(FLAT_RUNS) \
	    > $(FLAT_SELFTEST)/layout.out 2>&1; then echo "selftest: the comparison passed on a layout not judged"; exit 1; fi
	@grep -h "^FAIL  .* is not among its inputs" $(FLAT_SELFTEST)/layout.out || \
	  { echo "selftest: the comparison failed without naming the layout not judged"; exit 1; }
	@echo "selftest: flat timing failed as expected on every bad input"

# VIEWS
# The hand-off of each level from its final database, in build/views/LEVEL: the GDS, the LEF abstract, Liberty at SS,
# TT and FF, the netlist with and without supply pins, SPEF at the same corners and the SDC of each mode. The SPEF is
# sign-off's own extraction, so the level's last sign-off run must have judged the layout as it stands. The
# constraints are written and read back in OpenROAD, whose timer reads the port budgets' reference pins as sign-off's
# does.
VIEWS_OUT := $(BUILD)/views
VIEW_WORK := $(VIEWS_OUT)/work
VIEW_CORNERS := SS TT FF
# Each mode's SDC is written at each corner; func_1200 is the functional mode at the 1.2 GHz grade.
VIEW_MODES := func shift func_1200
view_mode_sdc = $(firstword $(subst _, ,$(1)))
view_mode_grade = $(if $(findstring _1200,$(1)),1200,1125)
view_folder = $(VIEWS_OUT)/$(1)
view_env = DESIGN_NAME=$(1) VIEW_OUT=$(call view_folder,$(1)) VIEW_DB=$(BUILD)/$(1)/$(call final_stage,$(1)).odb \
	RESULTS_DIR=$(VIEW_WORK)/$(1) REPORTS_DIR=$(VIEW_WORK)/$(1)
view_inputs = for file in $(1); do [ -s $$file ] || { echo "views: missing input $$file"; exit 1; }; done

# The kit's clock gates make their clock arc conditional on the enables. With the test enable held at 1, as in shift,
# the registers behind the gates then drop out of the mean clock arrival that the port budgets count from. Timing
# reads copies of the flop libraries without that condition on the clock arc, as sign-off does.
VIEW_LIB_DIR := $(VIEW_WORK)/liberty
view_kit_libs = $(foreach lib,$(call corner_lib_files,$(1)),$(if $(findstring _SEQ_,$(lib)),$(VIEW_LIB_DIR)/$(notdir $(lib)),$(lib)))
view_libs = $(call view_kit_libs,$(2)) $(if $(filter $(TOP),$(1)),$(BANK_LIB) $(call view_folder,$(LANE))/$(LANE)_$(2).lib)
view_lefs = $(if $(filter $(TOP),$(1)),$(BANK_LEF) $(call view_folder,$(LANE))/$(LANE).lef)

$(VIEW_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@echo "views: $(notdir $@) without the clock gate condition"
	@awk '/^ *(timing|internal_power) \(\) \{/ { arc = 0 } /timing_type : combinational/ { arc = 1 } \
	  arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when.*/, "") } { print }' $< > $@
	@! cmp -s $< $@ || { echo "views: no clock gate condition found in $<"; rm $@; exit 1; }

# $(call view_session,SCRIPT,LOG,ENVIRONMENT)
define view_session
	@echo "OpenROAD: $(1), log $(2)"
	@$(3) $(OPENROAD) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@! grep -h "WARNING STA-[0-9]*\] .* not found" $(2)
endef

.PHONY: views views-$(LANE) views-$(TOP) views-check views-check-selftest
views: views-$(LANE) views-$(TOP)

# The partition's LEF and Liberty are those that the top was built and signed off with.
views-$(LANE): $(foreach corner,$(VIEW_CORNERS),$(call view_kit_libs,$(corner)))
	@$(call view_inputs,$(addprefix $(LANE_OUT)/,6_final.odb 6_final.def 6_final.gds $(LANE).lef \
	  $(foreach corner,$(VIEW_CORNERS),$(LANE)_$(corner).lib)) $(BUILD)/signoff/$(LANE)/report.json \
	  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/signoff/$(LANE)/parasitics/$(corner).spef))
	python3 scripts/views_check.py layout --layout $(LANE_OUT)/6_final.def $(LANE_OUT)/6_final.gds --signoff $(BUILD)/signoff/$(LANE)
	@rm -rf $(call view_folder,$(LANE)) && mkdir -p $(call view_folder,$(LANE)) $(VIEW_WORK)/$(LANE)
	cp $(LANE_OUT)/6_final.gds $(call view_folder,$(LANE))/$(LANE).gds
	cp $(LANE_OUT)/$(LANE).lef $(foreach corner,$(VIEW_CORNERS),$(LANE_OUT)/$(LANE)_$(corner).lib) $(call view_folder,$(LANE))
	@for corner in $(VIEW_CORNERS); do \
	  cp $(BUILD)/signoff/$(LANE)/parasitics/$$corner.spef $(call view_folder,$(LANE))/$(LANE)_$$corner.spef; done
	$(call layout,flow/views/physical.tcl,$(VIEW_WORK)/$(LANE)/physical.log,$(call view_env,$(LANE)))
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory view-sdc-$(LANE).$$mode.$$corner || exit 1; done; done
	@ls $(call view_folder,$(LANE))

# The banks have no layout, so they stay empty cells in the GDS.
views-$(TOP): views-$(LANE)
	@$(call view_inputs,$(addprefix $(TOP_OUT)/$(TOP_FINAL).,odb def gds) \
	  $(BUILD)/signoff/$(TOP)/report.json $(foreach corner,$(VIEW_CORNERS),$(BUILD)/signoff/$(TOP)/parasitics/$(corner).spef))
	python3 scripts/views_check.py layout --layout $(TOP_OUT)/$(TOP_FINAL).def $(TOP_OUT)/$(TOP_FINAL).gds --signoff $(BUILD)/signoff/$(TOP)
	@rm -rf $(call view_folder,$(TOP)) && mkdir -p $(call view_folder,$(TOP)) $(VIEW_WORK)/$(TOP)
	cp $(TOP_OUT)/$(TOP_FINAL).gds $(call view_folder,$(TOP))/$(TOP).gds
	@for corner in $(VIEW_CORNERS); do \
	  cp $(BUILD)/signoff/$(TOP)/parasitics/$$corner.spef $(call view_folder,$(TOP))/$(TOP)_$$corner.spef; done
	$(call layout,flow/views/physical.tcl,$(VIEW_WORK)/$(TOP)/physical.log,$(call view_env,$(TOP)) VIEW_ABSTRACT=1)
	python3 flow/lane/abstract_edges.py $(call view_folder,$(TOP))/$(TOP).lef
	@for corner in $(VIEW_CORNERS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory view-model-$$corner || exit 1; done
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory view-sdc-$(TOP).$$mode.$$corner || exit 1; done; done
	@ls $(call view_folder,$(TOP))

# One session a corner, from the functional constraints.
view-model-%:
	@mkdir -p $(VIEW_WORK)/$(TOP)
	$(call layout,flow/views/model.tcl,$(VIEW_WORK)/$(TOP)/model_$*.log,$(call view_env,$(TOP)) VIEW_CORNER=$* \
	  SDC_FILE=constraints/$(TOP).func.sdc LIB_FILES="$(call view_libs,$(TOP),$*)" VIEW_TYPICAL_ONLY=$(BANK))

# The SDC of each mode is written at each corner, LEVEL.MODE.CORNER.sdc. A port budget counts from the register
# nearest its clock's mean arrival, which sign-off chooses at each corner apart: in run 21 the top's SS choice, read
# at FF, put an output budget 9.6 ps off sign-off's FF figure.
view-sdc-%:
	@mkdir -p $(VIEW_WORK)/$(call check_word,$*,1)
	$(call view_session,flow/views/constraints.tcl,$(VIEW_WORK)/$(call check_word,$*,1)/constraints.$(call check_word,$*,2).$(call check_word,$*,3).log, \
	  $(call view_env,$(call check_word,$*,1)) VIEW_MODE=$(call check_word,$*,2) VIEW_CORNER=$(call check_word,$*,3) \
	  SDC_FILE=constraints/$(call check_word,$*,1).$(call view_mode_sdc,$(call check_word,$*,2)).sdc \
	  CORE_GRADE=$(call view_mode_grade,$(call check_word,$*,2)) \
	  LIB_FILES="$(call view_libs,$(call check_word,$*,1),$(call check_word,$*,3))" VIEW_LEFS="$(call view_lefs,$(call check_word,$*,1))")

# VIEWS READ-BACK
# Each level's netlist, SPEF and SDC, with the partition's Liberty views as its cells at the top, in a fresh session for
# each mode at SS and FF with that corner's SDC, against the worst slacks of the level's sign-off run. The SDC of each
# corner fixes each budget's reference pin as sign-off chose it at that corner, so the figures should agree to the
# rounding of the reports. The tolerance of 1 ps stays under the smallest signed margin, the top's 1.6 ps of hold at
# FF (run 21).
VIEWS_CHECK_OUT := $(VIEWS_OUT)/check
VIEWS_TOLERANCE := 1
VIEW_CHECK_RUNS := $(foreach level,$(LANE) $(TOP),$(foreach mode,$(VIEW_MODES),$(foreach corner,SS FF,$(level).$(mode).$(corner))))
check_word = $(word $(2),$(subst ., ,$(1)))
check_netlist = $(call view_folder,$(1))/$(1).v
check_spef = $(call view_folder,$(1))/$(1)_$(2).spef
check_sdc = $(call view_folder,$(1))/$(1).$(2).$(3).sdc
check_env = DESIGN_NAME=$(call check_word,$(1),1) CHECK_MODE=$(call check_word,$(1),2) CHECK_CORNER=$(call check_word,$(1),3) \
	CHECK_OUT=$(VIEWS_CHECK_OUT)/$(1) CHECK_NETLIST=$(call check_netlist,$(call check_word,$(1),1)) \
	CHECK_SPEF=$(call check_spef,$(call check_word,$(1),1),$(call check_word,$(1),3)) \
	CHECK_SDC=$(call check_sdc,$(call check_word,$(1),1),$(call check_word,$(1),2),$(call check_word,$(1),3)) \
	CHECK_LEFS="$(call view_lefs,$(call check_word,$(1),1))" \
	LIB_FILES="$(call view_libs,$(call check_word,$(1),1),$(call check_word,$(1),3))"
views_compare = python3 scripts/views_check.py compare --check $(1) --signoff $(BUILD)/signoff --runs $(2) \
	--tolerance $(VIEWS_TOLERANCE)

views-check:
	@status=0; for run in $(VIEW_CHECK_RUNS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory view-check-$$run || status=1; \
	done; \
	$(call views_compare,$(VIEWS_CHECK_OUT),$(VIEW_CHECK_RUNS)) --out $(VIEWS_CHECK_OUT)/comparison.txt || status=1; \
	exit $$status

view-check-%:
	@mkdir -p $(VIEWS_CHECK_OUT)/$*
	$(call view_session,scripts/views_check.tcl,$(VIEWS_CHECK_OUT)/$*/check.log,$(call check_env,$*))
	@grep -h "^Timing\|^FAIL" $(VIEWS_CHECK_OUT)/$*/check.log

# On the partition at func SS, the read-back must fail on a SPEF without one loaded net, on an SDC whose core clock is
# 100 ps shorter and on a missing SDC, each for that reason, and the comparison must fail on a run without a result.
VIEWS_SELFTEST := $(VIEWS_CHECK_OUT)/selftest
VIEW_SELFTEST_RUN := $(LANE).func.SS

views-check-selftest:
	@rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)
	@awk '/^\*D_NET/ && !dropped { dropped = 1; skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(call check_spef,$(LANE),SS) > $(VIEWS_SELFTEST)/dropped.spef
	@sed 's/-name core_clk -period 888.9000 /-name core_clk -period 788.9000 /' $(call check_sdc,$(LANE),func,SS) \
	  > $(VIEWS_SELFTEST)/short.sdc
	@! cmp -s $(call check_sdc,$(LANE),func,SS) $(VIEWS_SELFTEST)/short.sdc || { echo "selftest: no core clock to shorten"; exit 1; }
	@for case in "dropped check_spef=$(VIEWS_SELFTEST)/dropped.spef|^FAIL  1 loaded drivers without parasitics" \
	  "missing check_sdc=$(VIEWS_SELFTEST)/missing.sdc|missing input CHECK_SDC"; do \
	  set -- $${case%%|*}; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory view-check-$(VIEW_SELFTEST_RUN) \
	      VIEWS_CHECK_OUT=$(VIEWS_SELFTEST)/$$1 $$2 > $(VIEWS_SELFTEST)/$$1.out 2>&1; then \
	    echo "selftest: the read-back '$$1' passed"; exit 1; fi; \
	  grep -q "$${case#*|}" $(VIEWS_SELFTEST)/$$1/$(VIEW_SELFTEST_RUN)/check.log || \
	    { echo "selftest: the read-back '$$1' failed without '$${case#*|}'"; exit 1; }; \
	  echo "selftest: '$$1' failed: $$(grep -h -m1 "$${case#*|}" $(VIEWS_SELFTEST)/$$1/$(VIEW_SELFTEST_RUN)/check.log | cut -c1-120)"; \
	done
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory view-check-$(VIEW_SELFTEST_RUN) \
	  VIEWS_CHECK_OUT=$(VIEWS_SELFTEST)/short check_sdc=$(VIEWS_SELFTEST)/short.sdc > $(VIEWS_SELFTEST)/short.out 2>&1 || \
	  { tail -5 $(VIEWS_SELFTEST)/short.out; echo "selftest: the read-back with the short clock did not run"; exit 1; }
	@for case in "short|^FAIL  $(VIEW_SELFTEST_RUN): setup" "missing|^FAIL  $(VIEW_SELFTEST_RUN): no result"; do \
	  if $(call views_compare,$(VIEWS_SELFTEST)/$${case%%|*},$(VIEW_SELFTEST_RUN)) > $(VIEWS_SELFTEST)/$${case%%|*}.compare 2>&1; then \
	    echo "selftest: the comparison '$${case%%|*}' passed"; exit 1; fi; \
	  grep -q "$${case#*|}" $(VIEWS_SELFTEST)/$${case%%|*}.compare || \
	    { echo "selftest: the comparison '$${case%%|*}' failed without '$${case#*|}'"; exit 1; }; \
	  echo "selftest: comparison '$${case%%|*}' failed: $$(grep -h -m1 "$${case#*|}" $(VIEWS_SELFTEST)/$${case%%|*}.compare | cut -c1-120)"; \
	done
	@echo "selftest: the views read-back failed as expected on every bad input"

# DRC WINDOWS
# The windows that the DRC deck judged in each of a level's sign-off runs, and their union, for example
# make drc-windows LEVEL=bongo_trg DRC_RUNS="build/signoff/drc-top-seed1 build/signoff/drc-top-seed2". The seed is
# read from a folder named seedN, or given as FOLDER=SEED.
PYTHON_EXE ?= python3
LEVEL ?= $(TOP)
DRC_RUNS ?= $(BUILD)/signoff/$(LEVEL)
DRC_DEF ?= $(BUILD)/$(LEVEL)/$(call final_stage,$(LEVEL)).def
DRC_WINDOWS_OUT := $(BUILD)/drc-windows

.PHONY: drc-windows drc-windows-selftest
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --def $(DRC_DEF) --out $(DRC_WINDOWS_OUT)/$(LEVEL).txt $(DRC_RUNS)

# Copies of a partition run, with the window GDS files linked, must fail on a truncated and on a missing window log,
# on a folder without report.json or drc/, on a failed drc check, on a marker of a rule that the report neither
# judges nor counts, and on a window GDS moved by half a window, each for that reason. The unchanged copy must pass.
DRC_SELFTEST := $(DRC_WINDOWS_OUT)/selftest
DRC_SELFTEST_RUN ?= $(BUILD)/signoff/$(LANE)
DRC_SELFTEST_DEF ?= $(LANE_OUT)/6_final.def

drc-windows-selftest:
	@rm -rf $(DRC_SELFTEST) && mkdir -p $(DRC_SELFTEST)
	@for case in good truncated removed noreport nodrc failed marker moved; do \
	  mkdir -p $(DRC_SELFTEST)/$$case/drc && \
	  cp $(DRC_SELFTEST_RUN)/report.json $(DRC_SELFTEST)/$$case/ && \
	  cp $(DRC_SELFTEST_RUN)/drc/violations.txt $(DRC_SELFTEST_RUN)/drc/window*.log $(DRC_SELFTEST)/$$case/drc/ && \
	  ln -s $(abspath $(DRC_SELFTEST_RUN))/drc/window*.gds $(DRC_SELFTEST)/$$case/drc/ || exit 1; \
	done
	@truncate -s 6 $(DRC_SELFTEST)/truncated/drc/window0.log
	@rm $(DRC_SELFTEST)/removed/drc/window1.log $(DRC_SELFTEST)/noreport/report.json
	@rm -r $(DRC_SELFTEST)/nodrc/drc
	@$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["checks"]["drc"]["status"] = "fail"; \
	  json.dump(report, open(sys.argv[1], "w"))' $(DRC_SELFTEST)/failed/report.json
	@echo "M2.W.1 20.0 65.0 20.1 65.1" >> $(DRC_SELFTEST)/marker/drc/violations.txt
	@rm $(DRC_SELFTEST)/moved/drc/window0.gds
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.transform(db.DCplxTrans(db.DVector(5.0, 0.0))); layout.write(sys.argv[2])' \
	  $(DRC_SELFTEST_RUN)/drc/window0.gds $(DRC_SELFTEST)/moved/drc/window0.gds
	@$(PYTHON_EXE) scripts/drc_windows.py --def $(DRC_SELFTEST_DEF) $(DRC_SELFTEST)/good > $(DRC_SELFTEST)/good.out 2>&1 || \
	  { tail -5 $(DRC_SELFTEST)/good.out; echo "selftest: the unchanged copy failed"; exit 1; }
	@echo "selftest: the unchanged copy passed: $$(grep -h '^union' $(DRC_SELFTEST)/good.out)"
	@for case in "truncated|window0 at ([0-9]*, [0-9]*) not judged: its log does not say DECK FINISHED" \
	  "removed|window1 at ([0-9]*, [0-9]*) not judged: no deck log" "noreport|no report.json" "nodrc|no drc/ folder" \
	  "failed|the drc check did not pass (status fail)" "marker|judged markers cannot be determined" \
	  "moved|window0: vias from .* fit no cell"; do \
	  if $(PYTHON_EXE) scripts/drc_windows.py --def $(DRC_SELFTEST_DEF) $(DRC_SELFTEST)/$${case%%|*} \
	      > $(DRC_SELFTEST)/$${case%%|*}.out 2>&1; then \
	    echo "selftest: the copy '$${case%%|*}' passed"; exit 1; fi; \
	  grep -q "^FAIL  .*$${case#*|}" $(DRC_SELFTEST)/$${case%%|*}.out || \
	    { echo "selftest: the copy '$${case%%|*}' failed without '$${case#*|}'"; exit 1; }; \
	  echo "selftest: '$${case%%|*}' failed: $$(grep -h -m1 "^FAIL  .*$${case#*|}" $(DRC_SELFTEST)/$${case%%|*}.out | cut -c1-150)"; \
	done
	@echo "selftest: the DRC window count failed as expected on every bad input"

# GDS AGAINST OUTLINE AND LEF
# Each level's final GDS, its own cells and every cell below, must lie within the DIEAREA of its final DEF. Every pin
# rect of the level's LEF files must be covered in the GDS on its layer's pin and drawn datatypes, and each port must
# carry a label of its pin's name. The layer numbers are the kit's LEF/DEF layer map. Nothing is rebuilt here.
GDS_CHECK_OUT := $(BUILD)/gds_check
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3
gds_check = $(PYTHON_EXE) scripts/gds_outline.py --level $(1) --gds $(2) --def $(3) --lef $(4) --layer-map $(5)
gds_check_lefs = $(if $(filter $(LANE),$(1)),$(LANE_OUT)/$(LANE).lef) $(call view_folder,$(1))/$(1).lef

.PHONY: check-gds check-gds-selftest
check-gds:
	@mkdir -p $(GDS_CHECK_OUT)
	@status=0; $(foreach level,$(LANE) $(TOP), \
	  $(call gds_check,$(level),$(BUILD)/$(level)/$(call final_stage,$(level)).gds,$(BUILD)/$(level)/$(call final_stage,$(level)).def,$(call gds_check_lefs,$(level)),$(LAYER_MAP)) \
	    > $(GDS_CHECK_OUT)/$(level).log 2>&1 || status=1; cat $(GDS_CHECK_OUT)/$(level).log;) \
	exit $$status

# On inputs derived from the partition's layout: its GDS clipped to the outline with the LEF's pins clipped to the
# SIZE must pass. The check must fail on one M3 shape of the top cell moved 100 nm beyond the upper edge, on the
# clock pin moved 1 um inwards, on a missing GDS, DEF or LEF, on a polygon in a pin, on a layer map without M5 and
# on a LEF without pins, each for its own reason alone.
GDS_SELFTEST := $(GDS_CHECK_OUT)/selftest
GDS_SELFTEST_DEF := $(LANE_OUT)/6_final.def

check-gds-selftest:
	@rm -rf $(GDS_SELFTEST) && mkdir -p $(GDS_SELFTEST)
	$(PYTHON_EXE) scripts/gds_outline_cases.py --level $(LANE) --gds $(LANE_OUT)/6_final.gds --def $(GDS_SELFTEST_DEF) \
	  --lef $(LANE_OUT)/$(LANE).lef --out $(GDS_SELFTEST)
	@awk '$$1 == "PIN" { pin = $$2 } pin == "core_clk" && $$1 == "RECT" { $$3 += 1; $$5 += 1; pin = "" } { print }' \
	  $(GDS_SELFTEST)/good.lef > $(GDS_SELFTEST)/moved.lef
	@awk '{ print } $$1 == "PIN" { pin = $$2 } pin == "core_clk" && $$1 == "LAYER" { print "        POLYGON 1 0 1.024 0 1.024 0.084 1 0.084 ;"; pin = "" }' \
	  $(GDS_SELFTEST)/good.lef > $(GDS_SELFTEST)/unread.lef
	@awk '$$1 == "PIN" { skip = $$2 } !skip { print } skip && $$1 == "END" && $$2 == skip { skip = "" }' \
	  $(GDS_SELFTEST)/good.lef > $(GDS_SELFTEST)/nopins.lef
	@sed "s/'M5\(\.PIN\|\.LABEL\)\? : [0-9]*\/[0-9]*';//g" $(LAYER_MAP) > $(GDS_SELFTEST)/unmapped.lyt
	@for pair in moved.lef:$(GDS_SELFTEST)/good.lef unread.lef:$(GDS_SELFTEST)/good.lef nopins.lef:$(GDS_SELFTEST)/good.lef \
	    unmapped.lyt:$(LAYER_MAP); do \
	  ! cmp -s $(GDS_SELFTEST)/$${pair%%:*} $${pair#*:} || { echo "selftest: $${pair%%:*} is the same as $${pair#*:}"; exit 1; }; \
	done
	@echo "good"; $(call gds_check,$(LANE),$(GDS_SELFTEST)/good.gds,$(GDS_SELFTEST_DEF),$(GDS_SELFTEST)/good.lef,$(LAYER_MAP)) \
	  > $(GDS_SELFTEST)/good.out 2>&1 || { cat $(GDS_SELFTEST)/good.out; echo "selftest: the good inputs failed"; exit 1; }
	@tail -1 $(GDS_SELFTEST)/good.out
	@for case in \
	  "moved_shape moved.gds $(GDS_SELFTEST_DEF) good.lef $(LAYER_MAP)|^FAIL  $(LANE) GDS: shapes beyond the outline: 1 shape on 1 layer, up to 100.0 nm" \
	  "moved_pin good.gds $(GDS_SELFTEST_DEF) moved.lef $(LAYER_MAP)|^FAIL  $(LANE) LEF: .*, missing shapes 1, missing labels 1" \
	  "missing_gds missing.gds $(GDS_SELFTEST_DEF) good.lef $(LAYER_MAP)|^FAIL  cannot read the inputs: missing input GDS" \
	  "missing_def good.gds $(GDS_SELFTEST)/missing.def good.lef $(LAYER_MAP)|^FAIL  cannot read the inputs: missing input DEF" \
	  "missing_lef good.gds $(GDS_SELFTEST_DEF) missing.lef $(LAYER_MAP)|^FAIL  cannot read the inputs: missing input LEF" \
	  "unread_lef good.gds $(GDS_SELFTEST_DEF) unread.lef $(LAYER_MAP)|^FAIL  cannot read the inputs: .*line not understood in PIN core_clk: POLYGON" \
	  "unmapped good.gds $(GDS_SELFTEST_DEF) good.lef $(GDS_SELFTEST)/unmapped.lyt|^FAIL  cannot read the inputs: no GDS layer for M5" \
	  "no_pins good.gds $(GDS_SELFTEST_DEF) nopins.lef $(LAYER_MAP)|^FAIL  cannot read the inputs: .*no PIN read"; do \
	  set -- $${case%%|*}; name=$$1; \
	  if $(call gds_check,$(LANE),$(GDS_SELFTEST)/$$2,$$3,$(GDS_SELFTEST)/$$4,$$5) > $(GDS_SELFTEST)/$$name.out 2>&1; then \
	    echo "selftest: '$$name' passed"; exit 1; fi; \
	  grep -q "$${case#*|}" $(GDS_SELFTEST)/$$name.out || \
	    { cat $(GDS_SELFTEST)/$$name.out; echo "selftest: '$$name' failed without '$${case#*|}'"; exit 1; }; \
	  [ "$$(grep -c "^FAIL" $(GDS_SELFTEST)/$$name.out)" -eq 1 ] || \
	    { grep "^FAIL" $(GDS_SELFTEST)/$$name.out; echo "selftest: '$$name' failed more than one check"; exit 1; }; \
	  echo "selftest: '$$name' failed: $$(grep -h -m1 "$${case#*|}" $(GDS_SELFTEST)/$$name.out | cut -c1-140)"; \
	done
	@grep -h "core_clk M5 not covered on 50/251" $(GDS_SELFTEST)/moved_pin.out && \
	  grep -h "core_clk on M5 without a label" $(GDS_SELFTEST)/moved_pin.out || \
	  { echo "selftest: the moved pin's shape and label were not named"; exit 1; }
	@echo "selftest: the GDS check failed as expected on every bad input"

# CONTINUOUS INTEGRATION
# Run with -k, so that every step reports even after one fails.
ci: function-$(LANE) function-$(TOP) bench-selftest bench-lane-selftest unit-eb place-lane equiv-lane equiv-top early \
    check-reset-paths check-reset-paths-selftest \
    check-floorplan check-floorplan-selftest pin-clearance-selftest check-clock-tree-selftest xcheck xcheck-selftest \
    metrics-selftest power-breakdown-selftest deskew-sweep-selftest bench-deskew bench-deskew-selftest ci-1200

# The 1.2 GHz grade's configurations: the lock, the design file and the bench at that grade, and the early checks;
# the testbench's self-test, the partition testbench and the deskew testbench runs with their self-test at that grade.
.PHONY: ci-1200 signoff-1200
ci-1200: function-1200-$(LANE) function-1200-$(TOP)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) GRADE=1200 early bench-selftest bench-lane bench-deskew bench-deskew-selftest

function-1200-$(LANE) function-1200-$(TOP): function-1200-%:
	signoff run signoff/$*_1200.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/function-$*_1200

# The functional checks of a level: the lock, the design file, the testbench runs, line and branch coverage and the
# mutants.
function-$(LANE) function-$(TOP): function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function-$*

clean:
	rm -rf $(BUILD)/synth $(LANE_OUT) $(BUILD)/equiv $(BENCH_OUT)

-include flow/top.mk
