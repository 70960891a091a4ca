# ----------------------------------------------------------------------------
# derivative.mk
# Five-tap derivative of the block
# ----------------------------------------------------------------------------

# The derivative is the release 1.1 function at TAPS = 5 with twelve line
# memories, laid out in its own build folder (build/grade_t5) from its own
# settings (flow/grade_t5.mk). make t5-TARGET runs TARGET of this Makefile
# for it, for example make t5-synth or make t5-place.

t5-%:
	@$(MAKE) --no-print-directory GRADE=t5 $*
