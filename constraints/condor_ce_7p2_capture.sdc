# Condor-CE 7.2 ns grade, scan capture mode

# Set the grade's period, then read the mode's constraints
set core_period 7.2
source [file join [file dirname [info script]] condor_ce_capture.sdc]
