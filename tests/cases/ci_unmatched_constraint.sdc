# A false path to a unit that the design does not have; CI must reject it.
set_false_path -to [get_pins u_core/u_no_such_unit/state_q*/D]
