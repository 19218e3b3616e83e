# HANDOFF
# Nothing here builds the flow. The folder is assembled apart and moved into place only
# when every part is there, so that a failed handoff leaves none behind.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff-work
HANDOFF_STAGE := $(HANDOFF_WORK)/staged
HANDOFF_SOURCES := $(HANDOFF_WORK)/sources.tsv
HANDOFF_RECORD := $(HANDOFF_WORK)/provenance.txt
HANDOFF_THREADS ?= 2
HANDOFF_HEAD_OUT ?= build/signoff/head_full
HANDOFF_TOP_OUT ?= build/signoff/top_full
HANDOFF_TOP_VARIANT ?= fix
HANDOFF_TOP_STAMP ?= $(HANDOFF_TOP_VARIANT)
HANDOFF_VERDICTS ?= PASS OPEN
# run names for the manifest, as runs/ records them
HANDOFF_HEAD_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_CORNERS := slow typ fast
HANDOFF_OPENROAD := openroad -threads $(HANDOFF_THREADS) -no_init -exit

HANDOFF_HEAD_DB := $(HEAD_ECO)/6_final.odb
HANDOFF_HEAD_GDS := $(HEAD_ECO)/6_final.gds
HANDOFF_TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/hsb_top/$(HANDOFF_TOP_VARIANT)
HANDOFF_TOP_DB := $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_GDS := $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_HEAD_VIEWS := $(HEAD_ROUTED_VIEWS)
HANDOFF_HEAD_VIEW_FILES := $(HANDOFF_HEAD_VIEWS)/hsb_head.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_HEAD_VIEWS)/hsb_head_$(corner).lib $(HANDOFF_HEAD_VIEWS)/hsb_head_$(corner).insertion)
HANDOFF_SPEF_NAME = $(word 2,$(subst :, ,$(filter $(1):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C)))

# The databases may be those of an earlier commit, such as a release, when the commits
# since then changed only files that no stage and no sign-off run reads.
HANDOFF_BUILD_COMMIT ?=
HANDOFF_UNBUILT := README.md doc runs tests flow/handoff

HANDOFF_CHECK = python3 flow/handoff/provenance.py check --record $(HANDOFF_RECORD) \
  --verdicts '$(HANDOFF_VERDICTS)' --build-commit '$(HANDOFF_BUILD_COMMIT)' --unbuilt '$(HANDOFF_UNBUILT)' \
  --stamp head:eco=$(HEAD_STAMPS)/eco:$(HANDOFF_HEAD_DB),$(HANDOFF_HEAD_GDS) \
  --stamp head:views_routed=$(HEAD_STAMPS)/views_routed:$(subst $(handoff_space),$(handoff_comma),$(strip $(HANDOFF_HEAD_VIEW_FILES))) \
  --stamp top:$(HANDOFF_TOP_STAMP)=$(TOP_STAMPS)/$(HANDOFF_TOP_STAMP):$(HANDOFF_TOP_DB),$(HANDOFF_TOP_GDS) \
  --signoff head=$(HANDOFF_HEAD_OUT):$(HANDOFF_HEAD_DB),$(HANDOFF_HEAD_GDS) \
  --signoff top=$(HANDOFF_TOP_OUT):$(HANDOFF_TOP_DB),$(HANDOFF_TOP_GDS)
handoff_comma := ,
handoff_space := $(subst ,, )

# Arguments: source, file in the handoff, where it came from.
handoff_copy = mkdir -p $(dir $(HANDOFF_STAGE)/$(2)) && cp $(1) $(HANDOFF_STAGE)/$(2) && \
  printf '%s\t%s\t%s\n' '$(2)' '$(patsubst $(CURDIR)/%,%,$(1))' '$(3)' >> $(HANDOFF_SOURCES)
# Arguments: file in the handoff, how it was made.
handoff_made = test -s $(HANDOFF_STAGE)/$(1) && printf '%s\t%s\t%s\n' '$(1)' '-' '$(2)' >> $(HANDOFF_SOURCES)
# Arguments: log name, environment and script.
handoff_session = $(2) $(HANDOFF_OPENROAD) $(3) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || \
  { tail -20 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }

# LAYOUT, ABSTRACTS AND NETLISTS
HANDOFF_FLOW_HEAD := flow hsb_head eco
HANDOFF_FLOW_TOP := flow hsb_top $(HANDOFF_TOP_VARIANT)
HANDOFF_LAYOUT = \
  $(call handoff_copy,$(HANDOFF_HEAD_GDS),gds/hsb_head.gds,$(HANDOFF_FLOW_HEAD)) && \
  $(call handoff_copy,$(HANDOFF_TOP_GDS),gds/hsb_top.gds,$(HANDOFF_FLOW_TOP)) && \
  $(call handoff_copy,$(HANDOFF_HEAD_VIEWS)/hsb_head.lef,lef/hsb_head.lef,flow hsb_head views_routed) && \
  mkdir -p $(HANDOFF_STAGE)/lef $(HANDOFF_STAGE)/verilog && \
  $(call handoff_session,netlist_head,VIEW_DB=$(HANDOFF_HEAD_DB) VIEW_NETLIST=$(HANDOFF_STAGE)/verilog/hsb_head.v,flow/handoff/layout_views.tcl) && \
  $(call handoff_made,verilog/hsb_head.v,write_verilog of $(patsubst $(CURDIR)/%,%,$(HANDOFF_HEAD_DB))) && \
  $(call handoff_session,netlist_top,VIEW_DB=$(HANDOFF_TOP_DB) VIEW_NETLIST=$(HANDOFF_STAGE)/verilog/hsb_top.v \
    VIEW_LEF=$(HANDOFF_STAGE)/lef/hsb_top.lef,flow/handoff/layout_views.tcl) && \
  $(call handoff_made,verilog/hsb_top.v,write_verilog of $(patsubst $(CURDIR)/%,%,$(HANDOFF_TOP_DB))) && \
  $(call handoff_made,lef/hsb_top.lef,write_abstract_lef of $(patsubst $(CURDIR)/%,%,$(HANDOFF_TOP_DB)))

# PARASITICS AND CONSTRAINTS
HANDOFF_PARASITICS = $(foreach corner,$(HANDOFF_CORNERS), \
  $(call handoff_copy,$(HANDOFF_HEAD_OUT)/parasitics/$(call HANDOFF_SPEF_NAME,$(corner)).spef,spef/hsb_head_$(corner).spef,signoff $(HANDOFF_HEAD_OUT)) && \
  $(call handoff_copy,$(HANDOFF_TOP_OUT)/parasitics/$(call HANDOFF_SPEF_NAME,$(corner)).spef,spef/hsb_top_$(corner).spef,signoff $(HANDOFF_TOP_OUT)) &&) true

# Every SDC reads the sign-off command's SDC procedures by their absolute path, so a copy goes beside them.
HANDOFF_SDC_FILES := hsb_top_func.sdc hsb_top_shift.sdc hsb_top_base.sdc hsb_head_func.sdc hsb_head_shift.sdc hsb_head_base.sdc
HANDOFF_SDC = $(foreach file,$(HANDOFF_SDC_FILES),$(call handoff_copy,flow/sdc/$(file),sdc/$(file),repository) &&) \
  $(call handoff_copy,/opt/signoff/sdc.tcl,sdc/sdc.tcl,sign-off command (the SDC sources /opt/signoff/sdc.tcl))

# TIMING MODELS OF THE TOP
# The model's constraints are the flow's with no driving cell anywhere, since
# write_timing_model would count the clock port's driver into every arc.
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/model_sdc
HANDOFF_MODELS = mkdir -p $(HANDOFF_MODEL_SDC) $(HANDOFF_STAGE)/lib && \
  sed '/^[[:space:]]*set_driving_cell/d' flow/sdc/hsb_top_flow.sdc > $(HANDOFF_MODEL_SDC)/hsb_top_flow.sdc && \
  sed '/^[[:space:]]*set_driving_cell/d' flow/sdc/hsb_top_base.sdc > $(HANDOFF_MODEL_SDC)/hsb_top_base.sdc && \
  ! grep -n set_driving_cell $(HANDOFF_MODEL_SDC)/*.sdc && \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(call handoff_session,model_top_$(corner),MODEL_CORNER=$(corner) MODEL_DB=$(HANDOFF_TOP_DB) \
      MODEL_SPEF=$(HANDOFF_TOP_OUT)/parasitics/$(call HANDOFF_SPEF_NAME,$(corner)).spef \
      MODEL_HEAD_VIEWS=$(HANDOFF_HEAD_VIEWS) HSB_SDC_DIR=$(HANDOFF_MODEL_SDC) \
      MODEL_LIB=$(HANDOFF_STAGE)/lib/hsb_top_$(corner).lib,flow/handoff/top_model.tcl) && \
    grep '^model:' $(HANDOFF_WORK)/logs/model_top_$(corner).log && \
    $(call handoff_made,lib/hsb_top_$(corner).lib,write_timing_model of $(patsubst $(CURDIR)/%,%,$(HANDOFF_TOP_DB)) at $(corner) \
      with $(HANDOFF_TOP_OUT) parasitics) && \
    $(call handoff_copy,$(HANDOFF_HEAD_VIEWS)/hsb_head_$(corner).lib,lib/hsb_head_$(corner).lib,flow hsb_head views_routed) &&) true

# PARTITION BUDGETS
# The tables name their inputs relative to the checkout, so that two checkouts of one
# commit give the same tables.
handoff_relative = $(patsubst $(CURDIR)/%,%,$(1))
HANDOFF_BUDGETS = mkdir -p $(HANDOFF_STAGE)/budgets && \
  $(foreach mode,func shift,$(foreach corner,slow fast, \
    $(call handoff_session,budgets_$(mode)_$(corner),BUDGET_MODE=$(mode) BUDGET_CORNER=$(corner) \
      BUDGET_DB=$(call handoff_relative,$(HANDOFF_HEAD_DB)) \
      BUDGET_SPEF=$(HANDOFF_HEAD_OUT)/parasitics/$(call HANDOFF_SPEF_NAME,$(corner)).spef BUDGET_SDC_DIR=flow/sdc \
      BUDGET_INSERTION=$(call handoff_relative,$(HANDOFF_HEAD_VIEWS))/hsb_head_$(corner).insertion BUDGET_WORK=$(HANDOFF_WORK)/budgets \
      BUDGET_TABLE=$(HANDOFF_STAGE)/budgets/hsb_head_$(mode)_$(corner).txt,flow/handoff/budgets.tcl) && \
    $(call handoff_made,budgets/hsb_head_$(mode)_$(corner).txt,budgets.tcl on $(patsubst $(CURDIR)/%,%,$(HANDOFF_HEAD_DB)) \
      with flow/sdc/hsb_head_$(mode).sdc and $(HANDOFF_HEAD_OUT) parasitics) &&)) true

# FLAT CHECKS
# The project's own checks run on the two sign-off runs above, into a folder of their own,
# and their logs are copied as they are. A check that fails still reports; one that stops
# before its figures fails the handoff.
HANDOFF_FLAT := $(HANDOFF_WORK)/flatcheck
HANDOFF_FLAT_ARGS = FLAT_LEVEL=top SIGNOFF_HEAD_OUT=$(HANDOFF_HEAD_OUT) SIGNOFF_TOP_OUT=$(HANDOFF_TOP_OUT) \
  FLAT_WORK=$(HANDOFF_FLAT) FLAT_STA='sta -no_splash -no_init -threads $(HANDOFF_THREADS) -exit'
HANDOFF_CHECKS = rm -rf $(HANDOFF_FLAT) && \
  { $(MAKE) --no-print-directory check-flat $(HANDOFF_FLAT_ARGS) || true; } && \
  { $(MAKE) --no-print-directory check-clock-targets $(HANDOFF_FLAT_ARGS) || true; } && \
  $(foreach corner,slow fast, \
    grep -E '^FLAT TIMING (PASS|FAIL): top $(corner), setup' $(HANDOFF_FLAT)/top/$(corner)/flat_timing.log && \
    grep -E '^CLOCK TARGETS (PASS: top $(corner)$$|FAIL: top $(corner), [0-9]+ items failed)' $(HANDOFF_FLAT)/top/$(corner)/clock_targets.log && \
    grep -q '^u_head3/clk: ' $(HANDOFF_FLAT)/top/$(corner)/clock_targets.log && \
    $(call handoff_copy,$(HANDOFF_FLAT)/top/$(corner)/flat_timing.log,timing/flat_timing_$(corner).log,check-flat on $(HANDOFF_HEAD_OUT) and $(HANDOFF_TOP_OUT)) && \
    $(call handoff_copy,$(HANDOFF_FLAT)/top/$(corner)/clock_targets.log,clock/clock_targets_$(corner).log,check-clock-targets on $(HANDOFF_HEAD_OUT) and $(HANDOFF_TOP_OUT)) &&) true

# H-TREE BRANCHES
# Arguments: database, sign-off parasitics folder (or empty for a placement estimate), table, log.
HTREE_CORNERS ?= $(HANDOFF_CORNERS)
htree_table = mkdir -p $(dir $(3)) $(dir $(4)) && HTREE_DB=$(1) $(if $(2),HTREE_SPEF_DIR=$(2)) HTREE_TABLE=$(3) \
  HTREE_CORNERS='$(HTREE_CORNERS)' HTREE_HEAD_VIEWS=$(HANDOFF_HEAD_VIEWS) HTREE_SDC=$(CURDIR)/flow/sdc/hsb_top_func.sdc \
  $(HANDOFF_OPENROAD) flow/handoff/htree_table.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }

HANDOFF_HTREE = $(call htree_table,$(call handoff_relative,$(HANDOFF_TOP_DB)),$(HANDOFF_TOP_OUT)/parasitics,$(HANDOFF_STAGE)/clock/htree_branches.txt,$(HANDOFF_WORK)/logs/htree_table.log) && \
  $(call handoff_made,clock/htree_branches.txt,htree_table.tcl on $(patsubst $(CURDIR)/%,%,$(HANDOFF_TOP_DB)) with $(HANDOFF_TOP_OUT) parasitics)

.PHONY: handoff handoff-check
handoff-check:
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_CHECK)

handoff:
	rm -rf $(HANDOFF) $(HANDOFF_STAGE) $(HANDOFF_SOURCES) $(HANDOFF_WORK)/logs
	mkdir -p $(HANDOFF_STAGE) $(HANDOFF_WORK)/logs
	$(HANDOFF_CHECK)
	$(HANDOFF_LAYOUT)
	$(HANDOFF_PARASITICS)
	$(HANDOFF_SDC)
	$(HANDOFF_MODELS)
	$(HANDOFF_BUDGETS)
	$(HANDOFF_HTREE)
	$(HANDOFF_CHECKS)
	$(HANDOFF_CHECK)
	python3 flow/handoff/provenance.py manifest --record $(HANDOFF_RECORD) --sources $(HANDOFF_SOURCES) \
	  --folder $(HANDOFF_STAGE) --head-run '$(HANDOFF_HEAD_RUN)' --top-run '$(HANDOFF_TOP_RUN)'
	mv $(HANDOFF_STAGE) $(HANDOFF)
	@echo "HANDOFF PASS: $(HANDOFF), $$(grep -c . $(HANDOFF_SOURCES)) files of commit $$(git rev-parse --short HEAD)"

# REPEATED HANDOFF
# Two handoffs on one build must give the same files. The first is kept aside and its
# manifest compared with the second's, which stays in place as the handoff.
HANDOFF_FIRST := $(HANDOFF_WORK)/first

.PHONY: handoff-repeat
handoff-repeat:
	rm -rf $(HANDOFF_FIRST)
	start=$$(date +%s) && $(MAKE) --no-print-directory handoff && \
	  echo "handoff 1 took $$(( $$(date +%s) - start )) s"
	mv $(HANDOFF) $(HANDOFF_FIRST)
	start=$$(date +%s) && $(MAKE) --no-print-directory handoff && \
	  echo "handoff 2 took $$(( $$(date +%s) - start )) s"
	python3 flow/handoff/provenance.py compare --work $(HANDOFF_WORK) $(HANDOFF_FIRST) $(HANDOFF)

# H-TREE TABLE ON ANY DATABASE
# For instance the released top and a rebuild:
#   make htree-table HTREE_DB=build/flow/hsb_top/results/ihp-sg13g2/hsb_top/fix/6_final.odb \
#     HTREE_SPEF_DIR=build/signoff/top_full/parasitics
HTREE_DB ?= $(HANDOFF_TOP_DB)
HTREE_SPEF_DIR ?=
HTREE_TABLE ?= build/htree-table/htree_branches.txt

.PHONY: htree-table
htree-table:
	test -f $(HTREE_DB)
	$(call htree_table,$(HTREE_DB),$(HTREE_SPEF_DIR),$(HTREE_TABLE),$(HTREE_TABLE:.txt=.log))
	cat $(HTREE_TABLE)

# H-TREE REBUILD
# The clock stage's H-tree hook, run alone on the placed top in a scratch folder, with the
# clock stage's settings from the top's configuration. The tree builder does not run.
HTREE_WORK := build/htree
HTREE_SOURCE ?= $(TOP_RESULTS)/3_place.odb
htree_setting = $(strip $(shell sed -n 's/^export $(1) *= *//p' flow/hsb_top/config.mk))

.PHONY: htree
htree:
	rm -rf $(HTREE_WORK) && mkdir -p $(HTREE_WORK)
	CTS_CLUSTER_SIZE='$(call htree_setting,CTS_CLUSTER_SIZE)' CTS_BUF_DISTANCE='$(call htree_setting,CTS_BUF_DISTANCE)' \
	  CTS_CLUSTER_DIAMETER='$(call htree_setting,CTS_CLUSTER_DIAMETER)' \
	  CTS_BUF_LIST='$(call htree_setting,CTS_BUF_LIST)' HTREE_SOURCE=$(HTREE_SOURCE) HTREE_LIBS='$(TOP_LIBS_SLOW)' \
	  HTREE_SCRIPT=$(CURDIR)/flow/hsb_top/htree.tcl HTREE_RESULT=$(HTREE_WORK)/4_htree.odb \
	  $(HANDOFF_OPENROAD) flow/handoff/htree_rebuild.tcl > $(HTREE_WORK)/htree.log 2>&1 || \
	  { tail -20 $(HTREE_WORK)/htree.log; exit 1; }
	grep -E '^(H-tree|Ring tap)' $(HTREE_WORK)/htree.log
	$(call htree_table,$(HTREE_WORK)/4_htree.odb,,$(HTREE_WORK)/htree_branches.txt,$(HTREE_WORK)/htree_branches.log)
	cat $(HTREE_WORK)/htree_branches.txt
