# Condor-CE 7.2 ns grade settings

# Constraints of the grade
set sdc_files [dict create \
    func constraints/condor_ce_7p2_func.sdc \
    shift constraints/condor_ce_7p2_shift.sdc]

# Synthesis
set synth_period_ps 7200
