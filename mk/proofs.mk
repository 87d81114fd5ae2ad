# MUTANT PROOFS
# Each run is a task of one SBY file in tests/formal. A proof must pass, and each proof has a
# bad-input run beside it that must fail, which shows that the proof can see a difference.
# The sby files name their sources under build/proofs, so the folder is fixed.
# The SMT runs use Z3, because the installed Yices can pass a false property on a wide sum, and
# keep the state in bit vectors (--stbv), without which Z3 takes over 15 minutes on the top.
# The bad inputs of the top and the reporter fail only after 68 and 85 steps, so they run on
# ABC's bit-level BMC.

PROOFS := build/proofs

# name:task:expected verdict
PROOF_RUNS := \
  node_levels:prove:PASS node_levels:any_level:FAIL \
  reporter_levels:prove:PASS reporter_levels:wrong_entry:FAIL \
  slice_ctrl_miter:prove:PASS slice_ctrl_miter:short_reset:FAIL \
  threshold_reset:prove:PASS threshold_reset:same_cycle:FAIL \
  top_answers:prove:PASS top_answers:wrong_push:FAIL

.PHONY: mutant-proofs

mutant-proofs:
	@rm -rf $(PROOFS)
	@mkdir -p $(PROOFS)
	@python3 tests/formal/generate.py --out $(PROOFS)/src > $(PROOFS)/generate.log || { cat $(PROOFS)/generate.log; exit 1; }
	@failed=0; \
	for run in $(PROOF_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; expected=$${rest#*:}; \
	  log=$(PROOFS)/$${name}_$$task.log; \
	  start=$$(date +%s); \
	  sby -f --prefix $(PROOFS)/$$name tests/formal/$$name.sby $$task > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' $$log | tail -n 1); \
	  if [ -z "$$verdict" ]; then verdict=NONE; fi; \
	  if [ "$$verdict" = "$$expected" ]; then result=ok; else result=FAIL; failed=1; fi; \
	  echo "mutant proof $$name $$task: $$verdict, expected $$expected, $$seconds s: $$result"; \
	done; \
	test $$failed -eq 0 || { echo "FAIL mutant proofs (logs in $(PROOFS))"; exit 1; }
	@echo "mutant proofs: PASS"
