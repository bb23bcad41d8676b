# =============================================================================
# kahayan_ctu.grade.sdc -- speed grade of releases 1.0 to 1.3, 1.06 GHz
# =============================================================================

# Core clock period, ps
set core_period    943.0

# Request (west edge) and result (east edge) port budgets, ps, counted from
# the mean clock arrival at the registers
set request_budget 420.0
set result_budget  470.0

# Bound on every crossing and asynchronous input, in every mode: one core
# period, ps
set crossing_bound 943.0
