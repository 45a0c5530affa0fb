# Formal proofs

SBY ?= sby
FORMAL_BUILD ?= $(BUILD)/formal
FIFO_POINTER_SBY := tests/formal/wdec_fifo_pointer.sby

.PHONY: fifo-pointer-proof fifo-pointer-proof-bad

# Both pointers of the five-entry output FIFO stay at 4 or below after reset
fifo-pointer-proof:
	@mkdir -p $(FORMAL_BUILD)
	@echo "fifo_pointer: k-induction on wdec_fifo at depth 5, both pointers at most 4 after reset"
	@$(SBY) -f -d $(FORMAL_BUILD)/fifo_pointer $(FIFO_POINTER_SBY) proof > $(FORMAL_BUILD)/fifo_pointer.log 2>&1; \
	status=$$?; \
	grep -E "summary: (engine_0|successful)|DONE" $(FORMAL_BUILD)/fifo_pointer.log; \
	if [ $$status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $(FORMAL_BUILD)/fifo_pointer.log; then \
	  echo "PASS fifo_pointer: proved by k-induction"; \
	else tail -20 $(FORMAL_BUILD)/fifo_pointer.log; echo "FAIL fifo_pointer: exit $$status, the proof did not pass"; exit 1; fi

# The same proof with the bound lowered to 3 must find both pointers at 4 from reset
fifo-pointer-proof-bad:
	@mkdir -p $(FORMAL_BUILD)
	@echo "fifo_pointer_bad: the same proof with both pointers held to 3, must fail"
	@$(SBY) -f -d $(FORMAL_BUILD)/fifo_pointer_bad $(FIFO_POINTER_SBY) bad > $(FORMAL_BUILD)/fifo_pointer_bad.log 2>&1; \
	status=$$?; \
	grep -E "summary: (engine_0|  failed assertion .* step )|DONE" $(FORMAL_BUILD)/fifo_pointer_bad.log; \
	if [ $$status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" $(FORMAL_BUILD)/fifo_pointer_bad.log \
	  && grep -q "failed assertion wdec_fifo_pointer_bound.read_pointer_in_range .* step [0-9]" $(FORMAL_BUILD)/fifo_pointer_bad.log \
	  && grep -q "failed assertion wdec_fifo_pointer_bound.write_pointer_in_range .* step [0-9]" $(FORMAL_BUILD)/fifo_pointer_bad.log; then \
	  echo "PASS fifo_pointer_bad: both pointers reached 4 from reset, so the lowered bound failed, as it must"; \
	else tail -20 $(FORMAL_BUILD)/fifo_pointer_bad.log; echo "FAIL fifo_pointer_bad: exit $$status, no counterexample from reset for both pointers"; exit 1; fi
