# Wels-RTE functional mode at the 1.5 GHz grade (release 1.3)
# Only the core period changes: 666 ps. Uncertainties, derates, port budgets (absolute, from the
# registers' mean clock arrival) and the register clock are those of the 1.45 GHz grade.
set core_period_ps 666
source constraints/func.sdc
