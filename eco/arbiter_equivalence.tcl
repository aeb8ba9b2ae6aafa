yosys -import

set copy build/revision_b
set uneven [expr {[info exists ::env(UNEVEN)] ? $::env(UNEVEN) : 0}]

read_slang $copy/rtl/ebr_pkg.sv $copy/rtl/ebr_bank_arbiter.sv build/revision_b_check/frozen_bank_arbiter.sv \
  eco/arbiter_miter.sv --top arbiter_miter -G UNEVEN=$uneven
prep -top arbiter_miter
flatten
async2sync
dffunmap

# From the reset state both revisions grant alike, owed stays low and rr_next agrees,
# which makes the proof inductive.
sat -tempinduct -set-init-zero -maxsteps 4 -verify \
  -prove grant_frozen grant_revised -prove u_revised.owed 1'b0 -prove u_frozen.rr_next u_revised.rr_next
