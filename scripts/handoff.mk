# Hand-off views of the block and the slice

HANDOFF_THREADS ?= 2
OPENROAD ?= openroad
STA ?= sta
HANDOFF_SLICE_CORNERS := ss tt ff
HANDOFF_BLOCK_CORNERS := ss ff
HANDOFF_MODES := func shift

# Ports of each interface whose Liberty timing is compared with flat timing
HANDOFF_PORTS := code_valid code_last code_data[0] code_data[255] code_ready \
  book_valid book_addr[10] book_data[0] book_data[127] book_ready \
  reg_req reg_write reg_addr[7] reg_wdata[0] reg_ack reg_rdata[0] reg_rdata[31] \
  weight_ready weight_valid weight_last weight_data[0] weight_data[1023]

# Views by module name, which every configuration shares
HANDOFF_FILES := gds/wdec.gds gds/wdec_slice.gds lef/wdec.lef lef/wdec_slice.lef \
  $(foreach corner,$(HANDOFF_BLOCK_CORNERS),lib/wdec_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SLICE_CORNERS),lib/wdec_slice_$(corner).lib spef/wdec_slice_$(corner).spef spef/wdec_top_$(corner).spef) \
  netlist/wdec.v netlist/wdec_top.v netlist/wdec_slice.v \
  $(foreach level,wdec wdec_slice,$(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode).sdc sdc/$(level)_$(mode)_routed.sdc))

# Configurations: target, folder, slice and top levels, and the slice views that the top was laid out on
HANDOFF_CONFIGS := release
HANDOFF_TARGET_release := handoff
HANDOFF_DIR_release := $(BUILD)/handoff
HANDOFF_SLICE_LEVEL_release := wdec_slice
HANDOFF_TOP_LEVEL_release := wdec
HANDOFF_VIEWS_release := $(SLICE_VIEWS)

ifneq ($(filter wdec_slice_two_lane,$(DERIVATIVE_LEVELS)),)
ifneq ($(filter wdec_two_lane,$(DERIVATIVE_LEVELS)),)
HANDOFF_CONFIGS += two_lane
HANDOFF_TARGET_two_lane := handoff-two-lane
HANDOFF_DIR_two_lane := $(BUILD)/handoff_two_lane
HANDOFF_SLICE_LEVEL_two_lane := wdec_slice_two_lane
HANDOFF_TOP_LEVEL_two_lane := wdec_two_lane
HANDOFF_VIEWS_two_lane := $(TWO_LANE_SLICE_VIEWS)
endif
endif

# A level's constraints file of one mode, taken from its mode list
# $(1): level, $(2): mode
handoff_mode_sdc = $(if $(filter 1,$(words $(filter %_$(2).sdc,$(MODES_$(1))))),$(filter %_$(2).sdc,$(MODES_$(1))),\
  $(error MODES_$(1) must name one $(2) constraints file))

# Paths of one configuration
# The hand-off files are named after the modules, so a level whose module has another name cannot be handed off here
# $(1): configuration
define handoff_config
$(if $(filter-out wdec_slice,$(or $(TOP_$(HANDOFF_SLICE_LEVEL_$(1))),$(HANDOFF_SLICE_LEVEL_$(1)))),$(error $(HANDOFF_SLICE_LEVEL_$(1)) is not module wdec_slice))
$(if $(filter-out wdec,$(or $(TOP_$(HANDOFF_TOP_LEVEL_$(1))),$(HANDOFF_TOP_LEVEL_$(1)))),$(error $(HANDOFF_TOP_LEVEL_$(1)) is not module wdec))
HANDOFF_WORK_$(1) := $(HANDOFF_DIR_$(1))/work
HANDOFF_SLICE_$(1) := $(BUILD)/$(HANDOFF_SLICE_LEVEL_$(1))/$(FINAL_$(HANDOFF_SLICE_LEVEL_$(1)))/$(FINAL_$(HANDOFF_SLICE_LEVEL_$(1)))
HANDOFF_TOP_$(1) := $(BUILD)/$(HANDOFF_TOP_LEVEL_$(1))/$(FINAL_$(HANDOFF_TOP_LEVEL_$(1)))/$(FINAL_$(HANDOFF_TOP_LEVEL_$(1)))
HANDOFF_PATHS_$(1) := $(addprefix $(HANDOFF_DIR_$(1))/,$(HANDOFF_FILES))
HANDOFF_RUN_NAME_$(1) = top $$(call RUN_NAME,$$(HANDOFF_TOP_$(1)).odb), slice $$(call RUN_NAME,$$(HANDOFF_SLICE_$(1)).odb)
endef
$(foreach config,$(HANDOFF_CONFIGS),$(eval $(call handoff_config,$(config))))

# Copy a view that the flow wrote
# $(1): configuration, $(2): hand-off file, $(3): target that writes it, $(4): file that it writes
define handoff_copy
$(HANDOFF_DIR_$(1))/$(2): $(3)
	@mkdir -p $$(@D)
	cp $(4) $$@
endef

# Each level's GDS and constraints by mode as the make variables name them, and the slice abstract
$(foreach config,$(HANDOFF_CONFIGS),\
  $(foreach level,$(HANDOFF_TOP_LEVEL_$(config)) $(HANDOFF_SLICE_LEVEL_$(config)),\
    $(eval $(call handoff_copy,$(config),gds/$(or $(TOP_$(level)),$(level)).gds,$(BUILD)/$(level)/final/$(level).gds,$(BUILD)/$(level)/final/$(level).gds)) \
    $(foreach mode,$(HANDOFF_MODES),\
      $(eval $(call handoff_copy,$(config),sdc/$(or $(TOP_$(level)),$(level))_$(mode).sdc,$(call handoff_mode_sdc,$(level),$(mode)),$(call handoff_mode_sdc,$(level),$(mode)))))) \
  $(eval $(call handoff_copy,$(config),lef/wdec_slice.lef,$(HANDOFF_VIEWS_$(config))/wdec_slice.lef,$(HANDOFF_VIEWS_$(config))/wdec_slice.lef)))

# Slice Liberty and each level's parasitics by corner
# The kit's extraction rules hold one model, so the SPEF of every corner is the level's one extraction
$(foreach config,$(HANDOFF_CONFIGS),$(foreach corner,$(HANDOFF_SLICE_CORNERS),\
  $(eval $(call handoff_copy,$(config),lib/wdec_slice_$(corner).lib,$(HANDOFF_VIEWS_$(config))/wdec_slice.lef,$(HANDOFF_VIEWS_$(config))/wdec_slice_$(corner).lib)) \
  $(eval $(call handoff_copy,$(config),spef/wdec_slice_$(corner).spef,$(HANDOFF_SLICE_$(config)).odb,$(HANDOFF_SLICE_$(config)).spef)) \
  $(eval $(call handoff_copy,$(config),spef/wdec_top_$(corner).spef,$(HANDOFF_TOP_$(config)).odb,$(HANDOFF_TOP_$(config)).spef))))

# Run one session of flow/handoff.tcl
# $(1): configuration, $(2): log name, $(3): settings
HANDOFF_SESSION = $(3) HANDOFF_SLICE_VIEWS=$(HANDOFF_VIEWS_$(1)) \
  $(call PNR_SCRIPT_RUN,$(HANDOFF_THREADS),$(HANDOFF_WORK_$(1))/$(2).log) flow/handoff.tcl > /dev/null 2>&1 \
  || { tail -20 $(HANDOFF_WORK_$(1))/$(2).log; exit 1; }

# Netlists, the block views' constraints and the block LEF of one configuration
# $(1): configuration
define handoff_rules

# Netlists without physical-only cells; the block's holds the top and then the slice
$(HANDOFF_DIR_$(1))/netlist/wdec_slice.v: $(HANDOFF_SLICE_$(1)).odb scripts/strip_netlist.py
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/strip_netlist.py $(HANDOFF_SLICE_$(1)).v $$@

$(HANDOFF_DIR_$(1))/netlist/wdec_top.v: $(HANDOFF_TOP_$(1)).odb scripts/strip_netlist.py
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/strip_netlist.py $(HANDOFF_TOP_$(1)).v $$@

$(HANDOFF_DIR_$(1))/netlist/wdec.v: $(HANDOFF_DIR_$(1))/netlist/wdec_top.v $(HANDOFF_DIR_$(1))/netlist/wdec_slice.v
	cat $$^ > $$@

# Constraints for the block's timing views, without the driving cell, which the model would add to every arc
$(HANDOFF_WORK_$(1))/wdec_func_views.sdc: $(SDC_$(HANDOFF_TOP_LEVEL_$(1)))
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(HANDOFF_DIR_$(1))/lef/wdec.lef: $(HANDOFF_DIR_$(1))/lib/wdec_ss.lib
	@test -s $$@

endef
$(foreach config,$(HANDOFF_CONFIGS),$(eval $(call handoff_rules,$(config))))

# Block Liberty of each corner in a session of its own, from the top's routed database with the slice views
# The LEF is written once, in the SS session
# $(1): configuration, $(2): corner
define handoff_model
$(HANDOFF_DIR_$(1))/lib/wdec_$(2).lib: $(HANDOFF_TOP_$(1)).odb $(HANDOFF_VIEWS_$(1))/wdec_slice.lef $(HANDOFF_WORK_$(1))/wdec_func_views.sdc flow/handoff.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR_$(1))/lef
	$(call HANDOFF_SESSION,$(1),model_$(2),HANDOFF_LEVEL=wdec HANDOFF_JOB=model HANDOFF_CORNERS=$(2) \
	  HANDOFF_DATABASE=$(HANDOFF_TOP_$(1)).odb HANDOFF_SPEF=$(HANDOFF_TOP_$(1)).spef HANDOFF_SDC=$(HANDOFF_WORK_$(1))/wdec_func_views.sdc \
	  HANDOFF_LIBERTY=$$@ HANDOFF_LEF=$(if $(filter ss,$(2)),$(HANDOFF_DIR_$(1))/lef/wdec.lef))
endef
$(foreach config,$(HANDOFF_CONFIGS),$(foreach corner,$(HANDOFF_BLOCK_CORNERS),$(eval $(call handoff_model,$(config),$(corner)))))

# Each level's constraints by mode, written on its final database with the reference pins of that layout
# $(1): configuration, $(2): module, $(3): final stage without its extension, $(4): mode, $(5): constraints file
define handoff_routed_sdc
$(HANDOFF_DIR_$(1))/sdc/$(2)_$(4)_routed.sdc: $(3).odb $(5) flow/handoff.tcl $(HANDOFF_VIEWS_$(1))/wdec_slice.lef
	@mkdir -p $$(@D) $(HANDOFF_WORK_$(1))
	$(call HANDOFF_SESSION,$(1),sdc_$(2)_$(4),HANDOFF_LEVEL=$(2) HANDOFF_JOB=sdc HANDOFF_CORNERS="ss ff" \
	  HANDOFF_DATABASE=$(3).odb HANDOFF_SPEF=$(3).spef HANDOFF_SDC=$(5) HANDOFF_SDC_OUTPUT=$$@)
endef
$(foreach config,$(HANDOFF_CONFIGS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_routed_sdc,$(config),wdec,$(HANDOFF_TOP_$(config)),$(mode),$(call handoff_mode_sdc,$(HANDOFF_TOP_LEVEL_$(config)),$(mode)))) \
  $(eval $(call handoff_routed_sdc,$(config),wdec_slice,$(HANDOFF_SLICE_$(config)),$(mode),$(call handoff_mode_sdc,$(HANDOFF_SLICE_LEVEL_$(config)),$(mode))))))

# Each hand-off target and its bad case read the views of one configuration
$(foreach config,$(HANDOFF_CONFIGS),$(eval $(HANDOFF_TARGET_$(config)) $(HANDOFF_TARGET_$(config))-bad: HANDOFF_CONFIG := $(config)))
$(foreach config,$(HANDOFF_CONFIGS),$(eval $(HANDOFF_TARGET_$(config)) $(HANDOFF_TARGET_$(config))-bad: $(HANDOFF_PATHS_$(config))))
HANDOFF = $(HANDOFF_DIR_$(HANDOFF_CONFIG))
HANDOFF_WORK = $(HANDOFF_WORK_$(HANDOFF_CONFIG))
HANDOFF_PATHS = $(HANDOFF_PATHS_$(HANDOFF_CONFIG))
HANDOFF_RUN_NAME = $(HANDOFF_RUN_NAME_$(HANDOFF_CONFIG))
HANDOFF_TARGETS := $(foreach config,$(HANDOFF_CONFIGS),$(HANDOFF_TARGET_$(config)))

# Load checks, each logged under work/ and judged by its PASS and FAIL lines
# $(1): log name, $(2): command
HANDOFF_CHECK = { echo "handoff: $(1)"; $(2) > $(HANDOFF_WORK)/check_$(1).log 2>&1 \
  && ! grep -q "^FAIL" $(HANDOFF_WORK)/check_$(1).log && grep -q "^PASS" $(HANDOFF_WORK)/check_$(1).log \
  || { tail -5 $(HANDOFF_WORK)/check_$(1).log; echo "FAIL handoff_$(1): see $(HANDOFF_WORK)/check_$(1).log"; status=1; }; }

HANDOFF_VIEWS_CHECK = PLATFORM=$(PLATFORM) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CELL=$(1) HANDOFF_LEF=$(HANDOFF)/lef/$(1).lef \
  HANDOFF_LIBERTY=$(HANDOFF)/lib/$(1)_$(2).lib $(3) $(OPENROAD) -exit -no_init -no_splash scripts/handoff_check_views.tcl

HANDOFF_NETLIST_CHECK = PLATFORM=$(PLATFORM) HANDOFF_LEVEL=$(1) HANDOFF_TOP=$(2) HANDOFF_NETLIST=$(HANDOFF)/netlist/$(1).v $(3) \
  $(STA) -no_init -no_splash -exit scripts/handoff_check_netlist.tcl

HANDOFF_FLAT = PLATFORM=$(PLATFORM) FLAT_REPORT_DIR=$(HANDOFF_WORK) FLAT_LEVEL=wdec FLAT_MODE=func FLAT_CORNERS=$(1) \
  FLAT_RUN="$(HANDOFF_RUN_NAME)" FLAT_SLICE_NETLIST=$(HANDOFF)/netlist/wdec_slice.v FLAT_TOP_NETLIST=$(HANDOFF)/netlist/wdec_top.v \
  FLAT_SLICE_SPEF=$(HANDOFF)/spef/wdec_slice_$(1).spef FLAT_TOP_SPEF=$(HANDOFF)/spef/wdec_top_$(1).spef \
  FLAT_SDC=$(HANDOFF_WORK)/wdec_func_views.sdc HANDOFF_PORTS="$(HANDOFF_PORTS)" HANDOFF_PATHS=$(HANDOFF_WORK)/flat_$(1)_paths.txt \
  $(call FLAT_TIMING_RUN,$(HANDOFF_THREADS)) scripts/handoff_flat.tcl

# Build every view, load each once as integration would, and compare the block's Liberty with flat timing
.PHONY: $(HANDOFF_TARGETS)
.NOTPARALLEL: $(HANDOFF_TARGETS)
$(HANDOFF_TARGETS):
	@start=$$(date +%s); status=0; rm -rf $(HANDOFF)/reports $(HANDOFF_WORK)/check_*.log; mkdir -p $(HANDOFF)/reports; \
	missing=0; for file in $(HANDOFF_FILES); do test -s $(HANDOFF)/$$file || { echo "FAIL files: $(HANDOFF)/$$file is missing or empty"; missing=1; status=1; }; done \
	  > $(HANDOFF_WORK)/check_files.log; [ $$missing = 1 ] || echo "PASS files: $(words $(HANDOFF_FILES)) views present" >> $(HANDOFF_WORK)/check_files.log; \
	cat $(HANDOFF_WORK)/check_files.log; \
	$(call HANDOFF_CHECK,views_wdec_slice_ss,$(call HANDOFF_VIEWS_CHECK,wdec_slice,ss)); \
	$(call HANDOFF_CHECK,views_wdec_slice_tt,$(call HANDOFF_VIEWS_CHECK,wdec_slice,tt)); \
	$(call HANDOFF_CHECK,views_wdec_slice_ff,$(call HANDOFF_VIEWS_CHECK,wdec_slice,ff)); \
	$(foreach corner,$(HANDOFF_BLOCK_CORNERS),$(call HANDOFF_CHECK,views_wdec_$(corner),$(call HANDOFF_VIEWS_CHECK,wdec,$(corner),\
	  HANDOFF_PORTS="$(HANDOFF_PORTS)" HANDOFF_SDC=$(HANDOFF_WORK)/wdec_func_views.sdc)); ) \
	$(call HANDOFF_CHECK,gds,$(PYTHON) scripts/handoff_check_gds.py --gds $(HANDOFF)/gds/wdec.gds wdec \
	  --gds $(HANDOFF)/gds/wdec_slice.gds wdec_slice --child wdec wdec_slice 4 --report $(HANDOFF)/reports/gds.txt); \
	$(call HANDOFF_CHECK,netlist_wdec_slice,$(call HANDOFF_NETLIST_CHECK,wdec_slice,wdec_slice,\
	  HANDOFF_SPEFS="$(foreach corner,$(HANDOFF_SLICE_CORNERS),$(HANDOFF)/spef/wdec_slice_$(corner).spef)" HANDOFF_SDC=$(HANDOFF)/sdc/wdec_slice_func.sdc)); \
	$(call HANDOFF_CHECK,netlist_wdec_top,$(call HANDOFF_NETLIST_CHECK,wdec_top,wdec,HANDOFF_BLOCK_LIBERTY=$(HANDOFF)/lib/wdec_slice_ss.lib \
	  HANDOFF_SPEFS="$(foreach corner,$(HANDOFF_SLICE_CORNERS),$(HANDOFF)/spef/wdec_top_$(corner).spef)" HANDOFF_SDC=$(HANDOFF)/sdc/wdec_func.sdc)); \
	$(call HANDOFF_CHECK,netlist_wdec,$(call HANDOFF_NETLIST_CHECK,wdec,wdec,)); \
	$(foreach sdc,wdec_slice_shift wdec_slice_func_routed wdec_slice_shift_routed,\
	  $(call HANDOFF_CHECK,sdc_$(sdc),$(call HANDOFF_NETLIST_CHECK,wdec_slice,wdec_slice,HANDOFF_SDC=$(HANDOFF)/sdc/$(sdc).sdc)); ) \
	$(foreach sdc,wdec_shift wdec_func_routed wdec_shift_routed,\
	  $(call HANDOFF_CHECK,sdc_$(sdc),$(call HANDOFF_NETLIST_CHECK,wdec_top,wdec,HANDOFF_BLOCK_LIBERTY=$(HANDOFF)/lib/wdec_slice_ss.lib \
	  HANDOFF_SDC=$(HANDOFF)/sdc/$(sdc).sdc)); ) \
	$(foreach corner,$(HANDOFF_BLOCK_CORNERS),$(call HANDOFF_CHECK,flat_$(corner),$(call HANDOFF_FLAT,$(corner))); ) \
	$(call HANDOFF_CHECK,compare,$(PYTHON) scripts/handoff_compare.py --run "$(HANDOFF_RUN_NAME)" \
	  $(foreach corner,$(HANDOFF_BLOCK_CORNERS),--pair $(corner) $(HANDOFF_WORK)/wdec_$(corner)_paths.txt $(HANDOFF_WORK)/flat_$(corner)_paths.txt) \
	  --report $(HANDOFF)/reports/liberty_vs_flat.txt); \
	{ echo "Hand-off views of $(HANDOFF_RUN_NAME)"; echo; ls -l $(HANDOFF_PATHS) | awk '{print $$5, $$NF}'; echo; \
	  grep -h -E "^(PASS|FAIL)" $(HANDOFF_WORK)/check_*.log; } > $(HANDOFF)/reports/handoff.txt; \
	grep -h "^compare:" $(HANDOFF_WORK)/check_compare.log; \
	echo "handoff: $$(grep -c '^PASS' $(HANDOFF)/reports/handoff.txt) checks passed, $$(grep -c '^FAIL' $(HANDOFF)/reports/handoff.txt) failed, \
	$$(( $$(date +%s) - start )) s, report in $(HANDOFF)/reports/handoff.txt"; \
	exit $$status

# Each load check must fail on a bad view: a LEF paired with another cell's Liberty, the slice's GDS named as the block,
# constraints that name missing objects, the top's parasitics cut to one net, and a port whose Liberty path is gone
# $(1): case, $(2): command, $(3): line that the failure must print
HANDOFF_BAD = { $(2) > $(HANDOFF_WORK)/bad/$(1).log 2>&1; \
  if [ $$? -ne 0 ] && grep -q "$(3)" $(HANDOFF_WORK)/bad/$(1).log; then echo "PASS handoff_bad $(1): failed, as it must"; \
  else echo "FAIL handoff_bad $(1): the bad case was not caught, see $(HANDOFF_WORK)/bad/$(1).log"; status=1; fi; }

.PHONY: $(addsuffix -bad,$(HANDOFF_TARGETS))
$(addsuffix -bad,$(HANDOFF_TARGETS)):
	@status=0; mkdir -p $(HANDOFF_WORK)/bad; \
	awk '/^\*D_NET/ && ++nets > 1 { exit } { print }' $(HANDOFF)/spef/wdec_top_ss.spef > $(HANDOFF_WORK)/bad/wdec_top_one_net.spef; \
	awk '/^port / && ++ports == 2 { print "No paths found." } ports != 1 || /^port /' $(HANDOFF_WORK)/wdec_ss_paths.txt \
	  > $(HANDOFF_WORK)/bad/wdec_ss_paths.txt; \
	$(call HANDOFF_BAD,views_mismatch,PLATFORM=$(PLATFORM) HANDOFF_WORK=$(HANDOFF_WORK)/bad HANDOFF_CELL=wdec \
	  HANDOFF_LEF=$(HANDOFF)/lef/wdec.lef HANDOFF_LIBERTY=$(HANDOFF)/lib/wdec_slice_ss.lib \
	  $(OPENROAD) -exit -no_init -no_splash scripts/handoff_check_views.tcl,^FAIL views); \
	$(call HANDOFF_BAD,gds_top,$(PYTHON) scripts/handoff_check_gds.py --gds $(HANDOFF)/gds/wdec_slice.gds wdec \
	  --report $(HANDOFF_WORK)/bad/gds.txt,^FAIL gds); \
	$(call HANDOFF_BAD,sdc_unmatched,$(call HANDOFF_NETLIST_CHECK,wdec_top,wdec,HANDOFF_BLOCK_LIBERTY=$(HANDOFF)/lib/wdec_slice_ss.lib \
	  HANDOFF_SDC=tests/cases/handoff_unmatched.sdc),^FAIL sdc); \
	$(call HANDOFF_BAD,spef_cut,$(call HANDOFF_NETLIST_CHECK,wdec_top,wdec,HANDOFF_BLOCK_LIBERTY=$(HANDOFF)/lib/wdec_slice_ss.lib \
	  HANDOFF_SPEFS=$(HANDOFF_WORK)/bad/wdec_top_one_net.spef),^FAIL spef); \
	$(call HANDOFF_BAD,compare_missing,$(PYTHON) scripts/handoff_compare.py --pair ss $(HANDOFF_WORK)/bad/wdec_ss_paths.txt \
	  $(HANDOFF_WORK)/flat_ss_paths.txt --report $(HANDOFF_WORK)/bad/compare.txt,^FAIL handoff_compare ss); \
	exit $$status
