# slang gives each instance its own module name, so the arbiters are kept by pattern
setattr -mod -set keep_hierarchy 1 {ebr_bank_arbiter$*}
