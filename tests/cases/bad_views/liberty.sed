# The model names smp_valid differently from the abstract.
s/pin("smp_valid")/pin("smp_ready")/
