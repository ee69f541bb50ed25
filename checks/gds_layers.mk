# ============================================================================
# gds_layers.mk : layer-by-layer comparison of two GDS files
# ============================================================================

# Files, held kit layers and report of one comparison, given on the command
# line. The target fails while any of them is missing.
GDS_BEFORE          ?=
GDS_AFTER           ?=
GDS_HELD            ?=
GDS_REPORT          ?=
GDS_TOP             ?= $(TOP_top)

GDS_LAYERS_DIR      := $(OWNCHECK_DIR)/gds_layers
GDS_LAYERS_LYP      := $(KIT)/libs.tech/klayout/tech/sg13g2.lyp
GDS_LAYERS_THREADS  := $(THREADS)

# Seconds, about eight times an XOR of every layer of the top
GDS_LAYERS_TIMEOUT  := 1800

GDS_CASE_SOURCE     ?= $(TOP_FINAL_GDS)
GDS_CASE_DIR        := $(GDS_LAYERS_DIR)/case
GDS_CASE_HELD       := TopVia1 TopMetal1 TopVia2 TopMetal2

# $(call gds_layers_run,BEFORE,AFTER,HELD,REPORT)
gds_layers_run = timeout -k 60 $(GDS_LAYERS_TIMEOUT) $(PYTHON_EXE) checks/gds_layers.py \
    --before $(1) --after $(2) --held $(3) --report $(4) $(if $(GDS_TOP),--top $(GDS_TOP)) \
    --lyp $(GDS_LAYERS_LYP) --threads $(GDS_LAYERS_THREADS)

# ============================================================================
# Checks
# ============================================================================
.PHONY: check-gds-layers check-gds-layers-fail-case

# The files are no prerequisites, so that a comparison never starts a
# layout run. A missing file fails in the check.
check-gds-layers: private OWNCHECK_DIR := $(GDS_LAYERS_DIR)
check-gds-layers:
	@test -n "$(PYTHON_EXE)" || { echo "FAIL  gds_layers: PYTHON_EXE is not set"; exit 1; }
	@test -n "$(strip $(GDS_BEFORE))" -a -n "$(strip $(GDS_AFTER))" -a -n "$(strip $(GDS_HELD))" \
	      -a -n "$(strip $(GDS_REPORT))" || \
	 { echo "FAIL  gds_layers: GDS_BEFORE, GDS_AFTER, GDS_HELD and GDS_REPORT must all be given"; exit 1; }
	$(call own_check,gds_layers,$(call gds_layers_run,$(GDS_BEFORE),$(GDS_AFTER),$(GDS_HELD),$(GDS_REPORT)))

# A copy with one box on Activ in the partition and one on TopMetal1 in the
# top must fail on exactly these two layers. A copy with boxes on Metal2 and
# Via2 only, one of them in the partition, must pass and list just those.
check-gds-layers-fail-case:
	@test -n "$(PYTHON_EXE)" || { echo "FAIL  gds_layers case: PYTHON_EXE is not set"; exit 1; }
	@test -f "$(GDS_CASE_SOURCE)" || { echo "FAIL  gds_layers case: no GDS at $(GDS_CASE_SOURCE)"; exit 1; }
	@mkdir -p $(GDS_CASE_DIR)
	$(PYTHON_EXE) tests/cases/gen_gds_edit.py -i $(GDS_CASE_SOURCE) -o $(GDS_CASE_DIR)/front_held.gds \
	    --add Activ:$(TOP_channel) --add TopMetal1
	$(PYTHON_EXE) tests/cases/gen_gds_edit.py -i $(GDS_CASE_SOURCE) -o $(GDS_CASE_DIR)/metal.gds \
	    --add Metal2 --add Via2 --add Metal2 --add Via2:$(TOP_channel)
	@missed=0; \
	 stem=$(GDS_CASE_DIR)/front_held; log=$$stem.log; status=0; \
	 $(call gds_layers_run,$(GDS_CASE_SOURCE),$$stem.gds,$(GDS_CASE_HELD),$$stem.txt) > $$log 2>&1 || status=$$?; \
	 activ=$$(grep -c '^FAIL  gds_layers: Activ\.drawing (1/0) differs on a fixed layer' $$log || true); \
	 metal=$$(grep -c '^FAIL  gds_layers: TopMetal1\.drawing (126/0) differs on a held layer' $$log || true); \
	 layers=$$(grep -c '^FAIL  gds_layers: .* differs on a ' $$log || true); \
	 if [ $$status -eq 1 ] && [ "$$activ" -eq 1 ] && [ "$$metal" -eq 1 ] && [ "$$layers" -eq 2 ]; then \
	     echo "PASS  front-end and held copy failed as it should: $$(grep '^FAIL  gds_layers: 2 layers' $$log)"; \
	 else \
	     echo "FAIL  front-end and held copy: status $$status, $$layers layers failed, Activ $$activ, TopMetal1 $$metal, see $$log"; \
	     missed=1; \
	 fi; \
	 stem=$(GDS_CASE_DIR)/metal; log=$$stem.log; status=0; \
	 $(call gds_layers_run,$(GDS_CASE_SOURCE),$$stem.gds,$(GDS_CASE_HELD),$$stem.txt) > $$log 2>&1 || status=$$?; \
	 line=$$(grep -m 1 -x 'PASS  gds_layers: all .* changed only where allowed: Metal2\.drawing, Via2\.drawing' $$log || true); \
	 if [ $$status -eq 0 ] && [ -n "$$line" ]; then \
	     echo "PASS  metal copy passed as it should: $$line"; \
	 else \
	     echo "FAIL  metal copy: status $$status, not passed on Metal2 and Via2 alone, see $$log"; missed=1; \
	 fi; \
	 exit $$missed
