# Checks of sign-off's surviving mutants (design review, Mutant survivors),
# for the Makefile at the root to include. Results go to build/mutants/, at 4
# threads at most. Both take over 2 minutes, so neither is in CI.
#   make mutant-proofs   the formal proofs of part 16, of top 23 and 100 and
#                        of the final revision's 108,
#                        the bench case of top 3, and every bench run with the
#                        invariant checks, each beside the input on which it
#                        must fail (well over an hour; MUTANT_REUSE=1 keeps the
#                        benches already built)
#   make mutant-eq       the equivalence checker on each mutant, and on a copy
#                        whose difference it must find; fails while it leaves
#                        any mutant unproved (about 40 minutes)
.PHONY: mutant-proofs mutant-eq
mutant-proofs: rtl-final
	bash tests/mutants/run.sh all
mutant-eq: rtl-final
	EQ_MUT="$(EQ_MUT)" PART_RTL="$(PART_RTL)" bash tests/mutants/run.sh eq
