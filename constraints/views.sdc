# the chip's timing models are written from the functional constraints with the inputs left undriven, because
# write_timing_model counts a port's driving cell into every arc of the model and the chip times its own drivers.
# set_driving_cell does nothing while func.sdc is read, and the rest of it applies as signed off.
rename set_driving_cell port_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename port_driving_cell set_driving_cell
