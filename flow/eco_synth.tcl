# the base's synthesis script, run in a folder of its own so that its build folder is the ECO's and the register
# names follow the base's
set folder $::env(ECO_SYNTH_DIR)
file delete -force $folder
file mkdir $folder
file link -symbolic $folder/flow [file normalize flow]
cd $folder
source flow/synth.tcl
