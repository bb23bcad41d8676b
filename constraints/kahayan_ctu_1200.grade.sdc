# =============================================================================
# kahayan_ctu_1200.grade.sdc -- speed grade of release 2.0, 1,200 MHz
# =============================================================================

# Core clock period, ps
set core_period    830.0

# Request (west edge) and result (east edge) port budgets, ps, counted from
# the mean clock arrival at the registers
set request_budget 371.0
set result_budget  415.0

# Bound on every crossing and asynchronous input, in every mode: one core
# period, ps
set crossing_bound 830.0
