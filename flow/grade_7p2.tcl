# Condor-CE 7.2 ns grade settings

# Constraints of the grade
set sdc_files [dict create \
    func constraints/condor_ce_7p2_func.sdc \
    shift constraints/condor_ce_7p2_shift.sdc]

# Synthesis
# The grade is synthesized with the Liberty that its layout stages and sign-off time with.
set cell_libs $timing_cell_libs
set synth_period_ps 7200
