# Reset X check: four-state simulation of cri_top through reset and one access

.PHONY: reset-x test-reset-x
reset-x:
	sh tests/reset_x/run.sh

# the check must fail on RTL with a control flop's reset removed
test-reset-x:
	sh tests/reset_x/test_bad_input.sh
