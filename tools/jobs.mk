# Job templates of the equivalence tool that targets outside this folder choose by name
RESET_EQUIVALENCE_JOB := tools/eqcheck_reset.yaml.in
