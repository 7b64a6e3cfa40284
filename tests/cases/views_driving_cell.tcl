# Model and clock arrivals written with the inputs' driving cell
# Spoils: model
# Expect: FAIL model of func_SS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
