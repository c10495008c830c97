# ==========================================================================
#  dropin.mk : drop-in check of a new layout against release 1.2
# ==========================================================================

CHECKS_PYTHON ?= python3

DROPIN_REF_LEF       = release/1.2/snipefly.lef
DROPIN_REF_PLACEMENT = release/1.2/dropin_reference.txt
DROPIN_REF_DEF       = build/flow/release_1_2/snipefly.def

DROPIN_LEF ?= build/flow/views$(RELEASE_SUFFIX)/snipefly.lef
DROPIN_DEF ?= build/flow/$(RELEASE_VARIANT)/snipefly.def

DROPIN_DIR      = build/dropin$(if $(filter 1.3.1 1.4,$(RELEASE)),_$(subst .,_,$(RELEASE)),)
DROPIN_NEGATIVE = $(DROPIN_DIR)/negative
DROPIN          = $(CHECKS_PYTHON) scripts/check_dropin.py
comma          := ,

# Faults of the negative cases: a signal pin on Metal2 moved by one Metal2
# pitch (um), a macro moved by one site (DBU) and the first TopMetal1 strap
# moved by one TopMetal1 track pitch (DBU)
DROPIN_PIN          = afe_valid
DROPIN_PIN_STEP     = 0.48
DROPIN_MACRO        = u_raw1.u_macro
DROPIN_MACRO_STEP   = 480
DROPIN_STRAP_STEP   = 2280

# Runs the check on a bad input and passes only on exit code $(3) with a
# line that matches $(4). $(1) name, $(2) log, $(5) command
define dropin_expect
	@status=0; $(5) > $(2) 2>&1 || status=$$?; \
	if [ $$status -ne $(3) ]; then tail -5 $(2); echo "FAIL check_dropin $(1): exit code $$status, not $(3)"; exit 1; fi
	@grep -E '$(4)' $(2) || { tail -5 $(2); echo "FAIL check_dropin $(1): no line matches '$(4)'"; exit 1; }
	@echo "PASS check_dropin $(1): the bad input was refused"
endef

.PHONY: check-dropin check-dropin-layout check-dropin-negative dropin-reference

# --------------------------------------------------------------------------
#  Check
# --------------------------------------------------------------------------

# The targets have no prerequisites on the layouts on purpose. A rule that
# depended on a DEF would let make start a layout run of hours; the check
# itself fails on a missing file.
check-dropin:
	mkdir -p $(DROPIN_DIR)
	status=0; $(DROPIN) --ref-lef $(DROPIN_REF_LEF) --lef $(DROPIN_LEF) \
	    --ref-placement $(DROPIN_REF_PLACEMENT) --def $(DROPIN_DEF) > $(DROPIN_DIR)/check.log 2>&1 || status=$$?; \
	grep -v '^pass pin ' $(DROPIN_DIR)/check.log; exit $$status

# The DEF alone, for runs that write no abstract
check-dropin-layout:
	mkdir -p $(DROPIN_DIR)
	status=0; $(DROPIN) --ref-placement $(DROPIN_REF_PLACEMENT) --def $(DROPIN_DEF) > $(DROPIN_DIR)/layout.log 2>&1 \
	    || status=$$?; cat $(DROPIN_DIR)/layout.log; exit $$status

dropin-reference:
	$(DROPIN) --write-reference $(DROPIN_REF_PLACEMENT) --def $(DROPIN_REF_DEF)

# --------------------------------------------------------------------------
#  Bad inputs
# --------------------------------------------------------------------------

# Moved pin, macro and strap must each give a MISS. A statement the check
# can't read, a DEF without its special nets, a reference cut short and a
# missing file must each stop it with an error.
check-dropin-negative:
	mkdir -p $(DROPIN_NEGATIVE)
	awk -v pin='$(DROPIN_PIN)' -v step=$(DROPIN_PIN_STEP) \
	    '$$1 == "PIN" { inside = ($$2 == pin) } $$1 == "END" && $$2 == pin { inside = 0 } \
	    inside && $$1 == "RECT" { $$0 = sprintf("        RECT  %.3f %s %.3f %s ;", $$2 + step, $$3, $$4 + step, $$5) } \
	    { print }' $(DROPIN_REF_LEF) > $(DROPIN_NEGATIVE)/pin_moved.lef
	! cmp -s $(DROPIN_REF_LEF) $(DROPIN_NEGATIVE)/pin_moved.lef
	$(call dropin_expect,pin moved,$(DROPIN_NEGATIVE)/pin_moved.log,1,^MISS pin $(DROPIN_PIN):,\
	    $(DROPIN) --ref-lef $(DROPIN_REF_LEF) --lef $(DROPIN_NEGATIVE)/pin_moved.lef)
	awk -v macro='$(DROPIN_MACRO)' -v step=$(DROPIN_MACRO_STEP) '$$1 == "macro" && $$2 == macro { $$4 += step } { print }' \
	    $(DROPIN_REF_PLACEMENT) > $(DROPIN_NEGATIVE)/macro_moved.txt
	! cmp -s $(DROPIN_REF_PLACEMENT) $(DROPIN_NEGATIVE)/macro_moved.txt
	$(call dropin_expect,macro moved,$(DROPIN_NEGATIVE)/macro_moved.log,1,^MISS macro $(DROPIN_MACRO):,\
	    $(DROPIN) --ref-placement $(DROPIN_NEGATIVE)/macro_moved.txt --def $(DROPIN_DEF))
	$(call dropin_expect,strap moved,$(DROPIN_NEGATIVE)/strap_moved.log,1,^MISS grid VDD TopMetal1:,\
	    awk -v step=$(DROPIN_STRAP_STEP) '!done && $$1 == "NEW" && $$2 == "TopMetal1" { $$8 += step; $$12 += step; done = 1 } { print }' \
	    $(DROPIN_DEF) | $(DROPIN) --ref-placement $(DROPIN_REF_PLACEMENT) --def /dev/stdin)
	sed '0,/^    USE SIGNAL ;/s//    USE SIGNAL ;\n    TAPER DEFAULT ;/' $(DROPIN_REF_LEF) > $(DROPIN_NEGATIVE)/garbled.lef
	$(call dropin_expect,unread statement,$(DROPIN_NEGATIVE)/garbled.log,2,^ERROR .*TAPER,\
	    $(DROPIN) --ref-lef $(DROPIN_REF_LEF) --lef $(DROPIN_NEGATIVE)/garbled.lef)
	$(call dropin_expect,no special nets,$(DROPIN_NEGATIVE)/no_specialnets.log,2,^ERROR .*no SPECIALNETS,\
	    sed '/^SPECIALNETS/$(comma)/^END SPECIALNETS/d' $(DROPIN_DEF) \
	    | $(DROPIN) --ref-placement $(DROPIN_REF_PLACEMENT) --def /dev/stdin)
	head -n -20 $(DROPIN_REF_PLACEMENT) > $(DROPIN_NEGATIVE)/cut.txt
	$(call dropin_expect,reference cut short,$(DROPIN_NEGATIVE)/cut.log,2,^ERROR .*no end line,\
	    $(DROPIN) --ref-placement $(DROPIN_NEGATIVE)/cut.txt --def $(DROPIN_DEF))
	$(call dropin_expect,missing file,$(DROPIN_NEGATIVE)/missing.log,2,^ERROR .*no such file,\
	    $(DROPIN) --ref-lef $(DROPIN_REF_LEF) --lef $(DROPIN_NEGATIVE)/absent.lef)
	@echo "CHECK DROPIN NEGATIVE PASS: every bad input was refused"
