# ANTENNAS
# The kit's antenna deck lets any diffusion on a net protect the gate on every layer. The
# copy written here counts a diffusion only on the layers that already join it to the gate,
# so a diode that a higher metal brings in leaves the lower layers judged without one.
ANTENNA_WORK := build/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_TIMEOUT ?= 3h
ANTENNA_HEAD_GDS ?= build/flow/hsb_head/results/ihp-sg13g2/hsb_head/eco/6_final.gds
ANTENNA_TOP_GDS ?= build/flow/hsb_top/results/ihp-sg13g2/hsb_top/eco/6_final.gds

# A deck on which an edit did not take would quietly judge by the kit's rule, so every edit
# is looked for before the run.
ANTENNA_STRICT = sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(.{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
    $(ANTENNA_DECKS)/antenna.drc > $(1)/antenna_strict.drc && \
  grep -q "put('has_diode', 0)" $(1)/antenna_strict.drc && \
  grep -q '{ "d" => diode, var =>' $(1)/antenna_strict.drc && \
  grep -q 'area(d) > 0.16 ? 0 : area(' $(1)/antenna_strict.drc && \
  grep -q "^script_dir = '$(ANTENNA_DECKS)'" $(1)/antenna_strict.drc

# $(1) layout, $(2) top cell, $(3) folder
ANTENNA_CHECK = mkdir -p $(3) && rm -f $(3)/antenna.lyrdb $(3)/klayout.log $(3)/verdict.txt && \
  if [ ! -f "$(1)" ]; then echo "ANTENNA FAIL: no layout at $(1)" | tee $(3)/verdict.txt; exit 1; fi && \
  if ! { $(call ANTENNA_STRICT,$(3)); }; then \
    echo "ANTENNA FAIL: the kit's antenna.drc no longer takes the strict edits" | tee $(3)/verdict.txt; exit 1; fi && \
  { timeout $(ANTENNA_TIMEOUT) klayout -b -r $(3)/antenna_strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
    -rd report=$(abspath $(3))/antenna.lyrdb -rd run_mode=deep -rd threads=2 > $(3)/klayout.log 2>&1; \
  $(PYTHON_EXE) flow/check/antenna_report.py $(3)/antenna.lyrdb $(3)/klayout.log $$? $(2) | tee $(3)/verdict.txt; \
  grep -q '^ANTENNA PASS' $(3)/verdict.txt; }

.PHONY: check-antenna check-antenna-head check-antenna-top check-antenna-fails
check-antenna:
	@test -n "$(GDS)" -a -n "$(TOPCELL)" -a -n "$(OUT)" || { echo "ANTENNA FAIL: give GDS, TOPCELL and OUT"; exit 1; }
	$(call ANTENNA_CHECK,$(GDS),$(TOPCELL),$(OUT))

check-antenna-head:
	$(call ANTENNA_CHECK,$(ANTENNA_HEAD_GDS),hsb_head,$(ANTENNA_WORK)/head)

check-antenna-top:
	@test -f $(ANTENNA_TOP_GDS) || \
	  { echo "ANTENNA FAIL: no routed top at $(ANTENNA_TOP_GDS), run the top's ECO stage first"; exit 1; }
	$(call ANTENNA_CHECK,$(ANTENNA_TOP_GDS),hsb_top,$(ANTENNA_WORK)/top)

# BAD INPUTS
# A gate under a Metal1 plate of 800 times its area must fail, alone and with the kit's
# diode cell joined through Metal2 only. With the diode on the plate's own Metal1 it must
# pass, which shows that the deck sees the cell.
ANTENNA_CASES := $(ANTENNA_WORK)/cases

check-antenna-fails:
	mkdir -p $(ANTENNA_CASES)
	$(PYTHON_EXE) tests/cases/antenna_case.py $(ANTENNA_CASES)/antenna_cases.gds
	! ( $(call ANTENNA_CHECK,$(ANTENNA_CASES)/antenna_cases.gds,gate_plate,$(ANTENNA_CASES)/gate_plate) )
	grep '^ANTENNA FAIL: .*Ant.b_Metal1 1' $(ANTENNA_CASES)/gate_plate/verdict.txt
	! ( $(call ANTENNA_CHECK,$(ANTENNA_CASES)/antenna_cases.gds,gate_plate_diode_metal2,$(ANTENNA_CASES)/diode_metal2) )
	grep '^ANTENNA FAIL: .*Ant.b_Metal1 1' $(ANTENNA_CASES)/diode_metal2/verdict.txt
	$(call ANTENNA_CHECK,$(ANTENNA_CASES)/antenna_cases.gds,gate_plate_diode,$(ANTENNA_CASES)/diode)
