# Wels-RTE sign-off modes at the 1.45 GHz grade (690 ps)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
