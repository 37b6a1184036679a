# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS ?= 5

# SYNTHESIS
# $(call synthesize,TOP,FILES,BLACK BOXES,SDC,OUT FOLDER,MACRO LIBERTY)
define synthesize
	@echo "synthesis: $(1) in $(5)"
	@rm -rf $(5) && mkdir -p $(5)
	@SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_BLACKBOX="$(3)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_OUT=$(5) SYNTH_LIBS="$(SLOW_LIBS) $(6)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(5)/synth.log 2>&1 || { tail -40 $(5)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(5)/synth.log
endef

# LAYOUT
# The router's own crowding check after global route, which the top's global route stage sources.
export GRT_CHECK_TCL := tools/grt_check.tcl

# $(call layout,SCRIPT,LOG,ENVIRONMENT)
# A constraint that names nothing is only a warning of the timer, so the log is searched for it.
define layout
	@echo "layout: $(1), log $(2)"
	@$(3) $(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
	@! grep -h "WARNING STA-[0-9]*\] .* not found" $(2)
	@grep -h "^Timing\|^Port\|^  [a-z_0-9]*_clk \|^  inputs \|^  outputs \|GRT-9011\|GRT-9041" $(2) || true
endef

# SIMULATION
# $(call simulate,FILE LIST,TOP,PLUSARGS,LOG)
define simulate
	$(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) $(3) > $(4) 2>&1; \
	status=$$?; tail -1 $(4); [ $$status -eq 0 ] && [ "$$(tail -1 $(4))" = "BENCH PASS" ]
endef

# $(call simulate_xcheck,FILE LIST,TOP,PLUSARGS,LOG)
# Four states with no option that sets a start value, so registers and the bank arrays start at X.
define simulate_xcheck
	$(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(XCHECK_THREADS) $(3) > $(4) 2>&1; \
	status=$$?; tail -1 $(4); [ $$status -eq 0 ] && [ "$$(tail -1 $(4))" = "BENCH PASS" ]
endef

# $(call simulate_unit,FILES,TOP,PARAMETER=VALUE,PLUSARGS,LOG)
# A unit testbench at one value of a parameter of its top. The status is left to the caller, which also expects
# failures.
define simulate_unit
	$(SIM) sim $(1) -v $(CELL_MODELS) --top $(2) -G $(3) --seed 1 --threads 1 $(4) > $(5) 2>&1; \
	status=$$?; tail -1 $(5); [ $$status -eq 0 ] && [ "$$(tail -1 $(5))" = "BENCH PASS" ]
endef

# EQUIVALENCE
# $(call equivalence_job,TOP,RTL FILES,NETLIST,SYNTHESIS STAGES,WORK FOLDER,CLOCKS,BLACK BOXES,MACRO LIBERTY,
#   PORTS OFF,BUDGET S)
# The checker refuses inputs reached through a link or lying in its working folder, so it runs in the real folder
# with every input copied one level below. Black boxes and macros are compared at their pins on both sides.
define equivalence_job
	@echo "equivalence: $(3) against the RTL, in $(5)"
	@rm -rf $(5) && mkdir -p $(5)/in
	@$(SYNTH) ref --top $(1) --names verilog $(addprefix --lib ,$(SLOW_LIBS) $(8)) $(addprefix --blackbox ,$(7)) \
	  $(addprefix --remove-port ,$(9)) -o $(5)/in/reference.v $(2) > $(5)/reference.log 2>&1 || \
	  { tail -20 $(5)/reference.log; exit 1; }
	@cp $(3) $(5)/in/netlist.v
	@cp -r $(4) $(5)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(8)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(6)))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(10)"; \
	  echo "report_json: report.json"; } > $(5)/job.yaml
endef

# $(call prove_against_rtl,TOP,RTL FILES,NETLIST,SYNTHESIS STAGES,WORK FOLDER,CLOCKS,BLACK BOXES,MACRO LIBERTY,
#   PORTS OFF,BUDGET S)
# Only exit 0 counts as a proof, and the report must agree: every compare point compared and none left open.
define prove_against_rtl
$(call equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9),$(10))
	@dir=$$(realpath $(5)); ( cd $$dir && $(EQUIV) --config job.yaml > equiv.log 2>&1 ); \
	status=$$?; tail -5 $$dir/equiv.log; \
	python3 tools/equiv_report.py $$dir/report.json --expect equivalent --exit $$status
endef

# $(call refute_against_rtl,TOP,RTL FILES,NETLIST,SYNTHESIS STAGES,WORK FOLDER,CLOCKS,BLACK BOXES,MACRO LIBERTY,
#   PORTS OFF,BUDGET S)
# The same job on a netlist with a known fault. Only exit 1 with a difference in the report passes, so no answer
# within the budget fails too.
define refute_against_rtl
$(call equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9),$(10))
	@dir=$$(realpath $(5)); ( cd $$dir && $(EQUIV) --config job.yaml > equiv.log 2>&1 ); \
	status=$$?; grep -h "Found difference\|Verdict" $$dir/equiv.log; \
	python3 tools/equiv_report.py $$dir/report.json --expect different --exit $$status
endef

# $(call prove,TOP,RTL FILES,NETLIST,SYNTHESIS STAGES,WORK FOLDER,CLOCKS)
# A placed netlist, whose equivalence copy has no scan outputs.
prove = $(call prove_against_rtl,$(1),$(2),$(3),$(4),$(5),$(6),,,scan_out,1500)

# $(call prove_against_release,TOP,NEW RTL FILES,RELEASE RTL FILES,WORK FOLDER,CLOCKS,CLAIM,WRAPPER OPTIONS,CHAIN,
#   MACRO LIBERTY,BUDGET S)
# The new RTL of a module against a release's RTL (release_equiv.py): the new RTL in generic gates, proved against its
# own reference first, then against the release's reference with each clock gate standing for the enable of its
# registers, in the steps of the chain. CLAIM is strict (register by register) or replace, with a reset input after
# it where the run starts from a reset. Every job must pass.
define prove_against_release
	@echo "equivalence: $(1) against the release, in $(4)"
	@python3 tools/release_equiv.py --synth $(SYNTH) --equiv $(EQUIV) --top $(1) --new "$(strip $(2))" \
	  --release "$(strip $(3))" --work $(4) --clocks "$(5)" --claim "$(6)" --wrapper "$(7)" --chain "$(8)" \
	  --libs "$(SLOW_LIBS) $(9)" --budget $(10) --threads $(THREADS)
endef

# $(call refute_against_release,TOP,NEW RTL FILES,RELEASE RTL FILES,WORK FOLDER,CLOCKS,CLAIM,WRAPPER OPTIONS,CHAIN,
#   MACRO LIBERTY,BUDGET S,FAULT)
# The same steps on a copy of the generic gates with a known fault (options of scripts/gate_netlist.py): only a step
# that ends in a difference passes.
define refute_against_release
	@echo "equivalence: $(1) with a fault against the release, in $(4)"
	@python3 tools/release_equiv.py --synth $(SYNTH) --equiv $(EQUIV) --top $(1) --new "$(strip $(2))" \
	  --release "$(strip $(3))" --work $(4) --clocks "$(5)" --claim "$(6)" --wrapper "$(7)" --chain "$(8)" \
	  --libs "$(SLOW_LIBS) $(9)" --budget $(10) --threads $(THREADS) --fault "$(11)"
endef

comma := ,
empty :=
space := $(empty) $(empty)

# $(call simulate_netlist,FILES,TOP,CELL MODELS,PLUSARG FILE,LOG)
# A netlist in zero delay: the cell models run without their specify blocks, and the netlist takes the
# testbench's time unit.
define simulate_netlist
	$(SIM) sim -nospecify --timescale 1ns/1ps $(addprefix -v ,$(3)) $(1) --top $(2) --seed 1 --threads $(THREADS) -f $(4) > $(5) 2>&1; \
	status=$$?; tail -1 $(5); [ $$status -eq 0 ] && [ "$$(tail -1 $(5))" = "BENCH PASS" ]
endef
