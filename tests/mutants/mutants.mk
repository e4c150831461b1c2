# Checks of sign-off's surviving mutants (design review, Mutant survivors),
# for the Makefile at the root to include. Results go to build/mutants/, at 4
# threads at most. Both take over 2 minutes, so neither is in CI.
#   make mutant-proofs   the formal proof of part 16 and the bench cases of the
#                        others, each with the input on which it must fail
#   make mutant-eq       the equivalence checker on each mutant; fails while
#                        it leaves any of them unproved
.PHONY: mutant-proofs mutant-eq
mutant-proofs:
	bash tests/mutants/run.sh all
mutant-eq:
	EQ_MUT="$(EQ_MUT)" PART_RTL="$(PART_RTL)" bash tests/mutants/run.sh eq
