# Hand-off views of the block and the slice

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 2
OPENROAD ?= openroad
STA ?= sta
HANDOFF_SLICE := $(BUILD)/wdec_slice/$(FINAL_wdec_slice)/$(FINAL_wdec_slice)
HANDOFF_TOP := $(BUILD)/wdec/$(FINAL_wdec)/$(FINAL_wdec)
HANDOFF_SLICE_CORNERS := ss tt ff
HANDOFF_BLOCK_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_RUN_NAME = top $(call RUN_NAME,$(HANDOFF_TOP).odb), slice $(call RUN_NAME,$(HANDOFF_SLICE).odb)

# Ports of each interface whose Liberty timing is compared with flat timing
HANDOFF_PORTS := code_valid code_last code_data[0] code_data[255] code_ready \
  book_valid book_addr[10] book_data[0] book_data[127] book_ready \
  reg_req reg_write reg_addr[7] reg_wdata[0] reg_ack reg_rdata[0] reg_rdata[31] \
  weight_ready weight_valid weight_last weight_data[0] weight_data[1023]

HANDOFF_FILES := gds/wdec.gds gds/wdec_slice.gds lef/wdec.lef lef/wdec_slice.lef \
  $(foreach corner,$(HANDOFF_BLOCK_CORNERS),lib/wdec_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SLICE_CORNERS),lib/wdec_slice_$(corner).lib spef/wdec_slice_$(corner).spef spef/wdec_top_$(corner).spef) \
  netlist/wdec.v netlist/wdec_top.v netlist/wdec_slice.v \
  $(foreach level,wdec wdec_slice,$(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode).sdc sdc/$(level)_$(mode)_routed.sdc))
HANDOFF_PATHS := $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

# Copy a view that the flow wrote
# $(1): hand-off file, $(2): target that writes it, $(3): file that it writes
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $(3) $$@
endef

$(eval $(call handoff_copy,gds/wdec.gds,$(BUILD)/wdec/final/wdec.gds,$(BUILD)/wdec/final/wdec.gds))
$(eval $(call handoff_copy,gds/wdec_slice.gds,$(BUILD)/wdec_slice/final/wdec_slice.gds,$(BUILD)/wdec_slice/final/wdec_slice.gds))
$(eval $(call handoff_copy,lef/wdec_slice.lef,$(SLICE_VIEWS)/wdec_slice.lef,$(SLICE_VIEWS)/wdec_slice.lef))
$(foreach level,wdec wdec_slice,$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_copy,sdc/$(level)_$(mode).sdc,constraints/$(level)_$(mode).sdc,constraints/$(level)_$(mode).sdc))))

# Slice Liberty and each level's parasitics by corner
# The kit's extraction rules hold one model, so the SPEF of every corner is the level's one extraction
$(foreach corner,$(HANDOFF_SLICE_CORNERS),\
  $(eval $(call handoff_copy,lib/wdec_slice_$(corner).lib,$(SLICE_VIEWS)/wdec_slice.lef,$(SLICE_VIEWS)/wdec_slice_$(corner).lib)) \
  $(eval $(call handoff_copy,spef/wdec_slice_$(corner).spef,$(HANDOFF_SLICE).odb,$(HANDOFF_SLICE).spef)) \
  $(eval $(call handoff_copy,spef/wdec_top_$(corner).spef,$(HANDOFF_TOP).odb,$(HANDOFF_TOP).spef)))

# Netlists without physical-only cells; the block's holds the top and then the slice
$(HANDOFF)/netlist/wdec_slice.v: $(HANDOFF_SLICE).odb scripts/strip_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/strip_netlist.py $(HANDOFF_SLICE).v $@

$(HANDOFF)/netlist/wdec_top.v: $(HANDOFF_TOP).odb scripts/strip_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/strip_netlist.py $(HANDOFF_TOP).v $@

$(HANDOFF)/netlist/wdec.v: $(HANDOFF)/netlist/wdec_top.v $(HANDOFF)/netlist/wdec_slice.v
	cat $^ > $@

# Constraints for the block's timing views, without the driving cell, which the model would add to every arc
$(HANDOFF_WORK)/wdec_func_views.sdc: constraints/wdec_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Run one session of flow/handoff.tcl
# $(1): log name, $(2): settings
HANDOFF_SESSION = $(2) HANDOFF_SLICE_VIEWS=$(SLICE_VIEWS) \
  $(call PNR_SCRIPT_RUN,$(HANDOFF_THREADS),$(HANDOFF_WORK)/$(1).log) flow/handoff.tcl > /dev/null 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }

# Block Liberty of each corner in a session of its own, from the top's routed database with the slice views
# The LEF is written once, in the SS session
# $(1): corner
define handoff_model
$(HANDOFF)/lib/wdec_$(1).lib: $(HANDOFF_TOP).odb $(SLICE_VIEWS)/wdec_slice.lef $(HANDOFF_WORK)/wdec_func_views.sdc flow/handoff.tcl
	@mkdir -p $$(@D) $(HANDOFF)/lef
	$(call HANDOFF_SESSION,model_$(1),HANDOFF_LEVEL=wdec HANDOFF_JOB=model HANDOFF_CORNERS=$(1) \
	  HANDOFF_DATABASE=$(HANDOFF_TOP).odb HANDOFF_SPEF=$(HANDOFF_TOP).spef HANDOFF_SDC=$(HANDOFF_WORK)/wdec_func_views.sdc \
	  HANDOFF_LIBERTY=$$@ HANDOFF_LEF=$(if $(filter ss,$(1)),$(HANDOFF)/lef/wdec.lef))
endef
$(foreach corner,$(HANDOFF_BLOCK_CORNERS),$(eval $(call handoff_model,$(corner))))

$(HANDOFF)/lef/wdec.lef: $(HANDOFF)/lib/wdec_ss.lib
	@test -s $@

# Each level's constraints by mode, written on its final database with the reference pins of that layout
# $(1): level, $(2): final stage without its extension, $(3): mode
define handoff_routed_sdc
$(HANDOFF)/sdc/$(1)_$(3)_routed.sdc: $(2).odb constraints/$(1)_$(3).sdc flow/handoff.tcl $(SLICE_VIEWS)/wdec_slice.lef
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	$(call HANDOFF_SESSION,sdc_$(1)_$(3),HANDOFF_LEVEL=$(1) HANDOFF_JOB=sdc HANDOFF_CORNERS="ss ff" \
	  HANDOFF_DATABASE=$(2).odb HANDOFF_SPEF=$(2).spef HANDOFF_SDC=constraints/$(1)_$(3).sdc HANDOFF_SDC_OUTPUT=$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_routed_sdc,wdec,$(HANDOFF_TOP),$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_routed_sdc,wdec_slice,$(HANDOFF_SLICE),$(mode))))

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
.PHONY: handoff
.NOTPARALLEL: handoff
handoff: $(HANDOFF_PATHS)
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

.PHONY: handoff-bad
handoff-bad: $(HANDOFF_PATHS)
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
