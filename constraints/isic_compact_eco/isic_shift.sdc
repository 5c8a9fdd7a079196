# Scan shift mode of isic_compact_eco: the released constraints and the core's sample of the register-port reset
source [file join [file dirname [info script]] .. isic_shift.sdc]
source [file join [file dirname [info script]] reg_reset_shift.sdc]
