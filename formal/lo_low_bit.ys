# the table's read data and the gated clock become free inputs, so the proof holds for every table word
read_slang --keep-hierarchy --ignore-assertions ../rtl/dcr_pkg.sv lo_blackboxes.sv ../rtl/dcr_lo.sv ../build/formal/lo_low_bit/dcr_lo_flipped.sv --top dcr_lo --top dcr_lo_flipped
proc
memory
delete t:dcr_sram_256x32 t:dcr_clock_gate
expose -input w:ram_rdata w:gclk
opt_clean

# the sums differ by design, so only registers and outputs are matched
equiv_make -blacklist lo_low_bit.sums dcr_lo dcr_lo_flipped equiv
hierarchy -top equiv
equiv_simple -undef
equiv_induct -undef
equiv_status -assert
