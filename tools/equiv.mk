EQUIV_REFERENCE = gatesyn ref --top wcb --remove-port scan_out \
  --lib $(EQUIV_STDCELL_LIB) --lib $(EQUIV_MACRO_LIB) -G SB_DEPTH=$(SB_DEPTH)
EQUIV_JOB = tools/equiv.yaml
EQUIV_RUN = eqcheck --config job.yaml
EQUIV_STEP_JOB = tools/equiv_step.yaml
EQUIV_RELEASE_JOB = tools/equiv_release.yaml
