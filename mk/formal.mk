# Formal proofs for the dec_lms pending mutant that no testbench run catches

SBY ?= sby
formal_dir := build/formal
formal_mutant := $(formal_dir)/dec_lms_mutant.sv

# Proof and its bad counterpart per sby file
formal_proofs := regs_dump:proof crossing:proof lms_equiv:mutant
formal_bad := regs_dump:bad crossing:bad lms_equiv:bad

.PHONY: mutant-proof mutant-proof-bad

# The mutant is made from the patch at each run, and rtl/ is never touched
$(formal_mutant): rtl/dec_lms.sv tests/cases/lms_pending_mutant.patch
	mkdir -p $(formal_dir)
	cp rtl/dec_lms.sv $@
	patch --quiet --force $@ tests/cases/lms_pending_mutant.patch

# Runs one task into build/formal/FILE_TASK and prints its verdict line. sby
# exits 0 only on PASS, 2 on FAIL, and otherwise for an undecided or broken run.
define formal_task
file=$${run%%:*}; task=$${run##*:}; dir=$(formal_dir)/$${file}_$${task}; \
rm -rf $$dir $$dir.log; \
start=$$(date +%s); \
$(SBY) -f -d $$dir tests/formal/$$file.sby $$task > $$dir.log 2>&1; \
code=$$?; \
verdict=$$(cut -d' ' -f1 $$dir/status 2>/dev/null || echo ERROR); \
echo "$$file $$task: $$verdict (exit $$code, $$(( $$(date +%s) - start )) s)"
endef

# Passes only when every proof passes
mutant-proof: $(formal_mutant)
	@failed=""; \
	for run in $(formal_proofs); do \
	  $(formal_task); \
	  [ $$code -eq 0 ] && [ "$$verdict" = PASS ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "formal: FAIL:$$failed"; exit 1; fi; \
	echo "formal: PASS"

# Each bad variant must fail with a counterexample trace from reset. An
# induction failure alone is undecided and does not count.
mutant-proof-bad: $(formal_mutant)
	@failed=""; \
	for run in $(formal_bad); do \
	  $(formal_task); \
	  [ $$code -eq 2 ] && [ "$$verdict" = FAIL ] && [ -s $$dir/engine_0/trace.vcd ] \
	    || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "formal bad inputs: not caught:$$failed"; exit 1; fi; \
	echo "formal bad inputs: PASS, every one caught"
