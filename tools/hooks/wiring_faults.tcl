# Wiring faults of the finished layout by laypnr's own check, into wiring_faults
set wiring_faults [check_wiring]
