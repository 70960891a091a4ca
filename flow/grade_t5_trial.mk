# ----------------------------------------------------------------------------
# grade_t5_trial.mk
# Metal-only trial settings of the five-tap derivative
# ----------------------------------------------------------------------------

# Kept out of flow/grade_t5.mk, whose content is an input of synthesis and of
# every stage of the layout, so that the trial's settings never rebuild it.
TRIAL_CONFIG := signoff/$(TOP)_t5_trial.toml
TRIAL_SPARES := spare_0_buf_1 spare_22_buf_1
