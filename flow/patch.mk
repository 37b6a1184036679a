# METAL-ONLY PATCH
# The release's change on the base layout: pin moves and spare cells on the final database, the changed nets routed
# again, and the GDS streamed again. The base must be the one that the release names.
PATCH_FILE := eco/deskew_window.pins

# Highest layer of the patch's global routes.
export PATCH_TOP_LAYER := M3

.PHONY: patch-top patch-selftest
patch-top: $(TOP_OUT)/7_patch.gds
$(TOP_OUT)/7_patch.odb: $(TOP_OUT)/6_final.odb flow/top/patch.tcl $(PATCH_FILE) flow/spares.tcl flow/patch.mk
	$(call check_base,$(TOP_OUT)/6_final.def,$(BASE_TOP_MD5))
	$(call layout,flow/top/patch.tcl,$(TOP_OUT)/7_patch.log,$(top_env) PATCH_FILE=$(PATCH_FILE))
	@grep -h "^Patch\|^Routing check" $(TOP_OUT)/7_patch.log

$(TOP_OUT)/7_patch.gds: $(TOP_OUT)/7_patch.odb $(LANE_OUT)/6_final.gds flow/lane/gds_pins.py
	$(call top_stream,7_patch)

# A base DEF with one byte more must fail the digest check, and a patch whose pin is not on its listed base net must
# stop the stage before it changes anything.
PATCH_SELFTEST := $(BUILD)/patch-selftest

patch-selftest: THREADS := 4
patch-selftest: $(TOP_OUT)/6_final.odb
	@rm -rf $(PATCH_SELFTEST) && mkdir -p $(PATCH_SELFTEST)/results
	@{ cat $(TOP_OUT)/6_final.def; echo; } > $(PATCH_SELFTEST)/changed.def
	@if ( $(call check_base_quiet,$(PATCH_SELFTEST)/changed.def,$(BASE_TOP_MD5)) ); then \
	  echo "patch-selftest: a changed base passed the digest check"; exit 1; fi
	@echo "selftest: a base DEF with one byte more fails the digest check"
	@ln -s $(abspath $(TOP_OUT))/6_final.odb $(abspath $(TOP_OUT))/6_final.spef $(PATCH_SELFTEST)/results/
	@awk '$$1 == "move" { $$4 = "_00000_" } { print }' $(PATCH_FILE) > $(PATCH_SELFTEST)/wrong.pins
	@! cmp -s $(PATCH_SELFTEST)/wrong.pins $(PATCH_FILE) || { echo "patch-selftest: no move line changed"; exit 1; }
	$(call layout_fails,flow/top/patch.tcl,$(PATCH_SELFTEST)/wrong.log,$(top_env) RESULTS_DIR=$(PATCH_SELFTEST)/results \
	  REPORTS_DIR=$(PATCH_SELFTEST)/reports PATCH_FILE=$(PATCH_SELFTEST)/wrong.pins)
	@grep -h "patch: .* is not on _00000_" $(PATCH_SELFTEST)/wrong.log || \
	  { tail -5 $(PATCH_SELFTEST)/wrong.log; echo "patch-selftest: the wrong patch failed for another reason"; exit 1; }
	@[ ! -e $(PATCH_SELFTEST)/results/7_patch.odb ] || { echo "patch-selftest: the wrong patch wrote a database"; exit 1; }
	@echo "selftest: the patch stage stops on a pin that is not on its listed base net"
