# ============================================================================
# invariants.mk : model checks of design invariants with open tools
# ============================================================================

INVARIANT_DIR   ?= $(BUILD)/invariants
INVARIANT_CASES := tests/cases/mutants
INVARIANT_CPU   ?= 14
INVARIANT_WALL  ?= 900
INVARIANT_PIN    = taskset -c $(INVARIANT_CPU)

INVARIANT_RTL   := rtl/common/rte_sync2.sv rtl/common/rte_revision_bit.sv rtl/common/rte_sram_256x32.sv \
                   rtl/top/rte_reg_port.sv rtl/top/rte_reg_bus.sv rtl/top/rte_mbist.sv rtl/top/rte_epoch_tags.sv
INVARIANT_FILES := $(addprefix $(INVARIANT_CASES)/,tag_read_stubs.sv tag_read_harness.sv \
                   tag_read_invariant.sv tag_read_invariant.sby)

# ----------------------------------------------------------------------------
# One check
# ----------------------------------------------------------------------------
# $(call tag_invariant,NAME,PATCH,EXPECT,TASKS): copies rtl/ to
# $(INVARIANT_DIR)/NAME, applies PATCH of tests/cases/mutants if given, and
# runs TASKS of the tag read job there. The prove task must end in EXPECT
# (PASS or FAIL) of the invariant, and the cover task must reach both of its
# covers. Any other end fails the target, a time-out or tool error too.
#
# The RTL's concurrent assertions are cut from the copy, because the
# SystemVerilog reader of the open flow takes no SVA. This job leaves them
# unchecked. Yosys's ABC can hang with a long TMPDIR, so the job runs with
# TMPDIR=/tmp.
define tag_invariant
$(INVARIANT_DIR)/$(1)/pass: $(INVARIANT_RTL) $(INVARIANT_FILES) $(if $(2),$(INVARIANT_CASES)/$(2)) tests/invariants.mk
	@rm -rf $$(@D) && mkdir -p $$(@D)/src
	cp -r rtl $$(@D)/rtl
	$(if $(2),patch --batch --forward --silent -p1 -d $$(@D) < $(INVARIANT_CASES)/$(2))

	for file in $(INVARIANT_RTL); do \
	    sed -e '/^[[:space:]]*property[[:space:]]/,/^[[:space:]]*endproperty/d' \
	        -e '/^[[:space:]]*assert property/d' $$(@D)/$$$$file > $$(@D)/src/$$$$(basename $$$$file); \
	done
	@! grep -n -w -E 'property|endproperty|sequence' $$(@D)/src/*.sv \
	    || { echo "concurrent assertions left in the copy of $(1)"; exit 1; }
	cp $(filter %.sv,$(INVARIANT_FILES)) $$(@D)/src/
	cp $(INVARIANT_CASES)/tag_read_invariant.sby $$(@D)/

	@cd $$(@D) && for task in $(4); do \
	    started=$$$$(date +%s); status=0; \
	    TMPDIR=/tmp timeout --kill-after=30 $(INVARIANT_WALL) $(INVARIANT_PIN) \
	        sby -f tag_read_invariant.sby $$$$task > $$$$task.log 2>&1 || status=$$$$?; \
	    echo "$(1) $$$$task: run time $$$$(( $$$$(date +%s) - started )) s, exit $$$$status" | tee -a $$$$task.log; \
	    grep -E 'summary: (engine_0 |  failed|  reached)|DONE' $$$$task.log | sed 's/^SBY *[0-9:]* //' || true; \
	    sby --statusfmt csv tag_read_invariant_$$$$task > $$$$task.csv 2>/dev/null || true; \
	    case $$$$task in \
	        prove) found=$$$$(grep -c ',ASSERT,' prove.csv || true); \
	               want=1; good=$$$$(grep -c 'tag_read_invariant\.sv:[^,]*,ASSERT,$(3),' prove.csv || true); \
	               code=$(if $(filter PASS,$(3)),0,2) ;; \
	        cover) found=$$$$(grep -c ',COVER,' cover.csv || true); \
	               want=2; good=$$$$(grep -c 'tag_read_invariant\.sv:[^,]*,COVER,PASS,' cover.csv || true); \
	               code=0 ;; \
	    esac; \
	    if [ $$$$status -ne $$$$code ] || [ "$$$$found" != $$$$want ] || [ "$$$$good" != $$$$want ]; then \
	        echo "$(1) $$$$task: exit $$$$status with $$$$good of $$$$found properties as wanted, not exit $$$$code with $$$$want of $$$$want"; \
	        exit 1; \
	    fi; \
	done
	@touch $$@
endef

# ----------------------------------------------------------------------------
# Tag read against MBIST
# ----------------------------------------------------------------------------
# From a reset of the sample domain, no tag read waits in the tag memories
# while MBIST is active. Top mutant 5 is then equal to the design.
$(eval $(call tag_invariant,design,,PASS,prove cover))

# Broken copies: each must end in a counterexample
$(eval $(call tag_invariant,bus_busy_ignored,tag_read_bus_busy_ignored.patch,FAIL,prove))
$(eval $(call tag_invariant,port_early_start,tag_read_port_early_start.patch,FAIL,prove))

.PHONY: proof-mutant-tag-read-invariant check-tag-read-invariant-fail-cases
proof-mutant-tag-read-invariant: $(INVARIANT_DIR)/design/pass
check-tag-read-invariant-fail-cases: $(INVARIANT_DIR)/bus_busy_ignored/pass $(INVARIANT_DIR)/port_early_start/pass
