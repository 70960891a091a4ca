# ----------------------------------------------------------------------------
# grade_1125_trial.mk
# Metal-only trial settings of release 1.3
# ----------------------------------------------------------------------------

# Kept out of flow/grade_1125.mk, whose content is an input of every stage of
# the layout, so that the trial's settings never rebuild the layout.
TRIAL_CONFIG := signoff/$(TOP)_1125_trial.toml
TRIAL_SPARES := spare_0_buf_1 spare_20_buf_1
