# Condor-CE 7.2 ns grade layout settings

# Macro branch
# The grade's register tree leads its macros by 0.03 ns more than release 1.2 without a delay at the branch root
# (1.097 against 1.065 ns, slow corner), and its read capture is its worst setup path, so it takes none.
set macro_root_delay {}

# Post-route hold
# Sign-off read the input stage's hold from in_sample_* 0.024 ns lower than the ECO's own extraction did (+0.047 ns
# against +0.071 ns), because the input budget counts from the mean register arrival that each finds on its own
# parasitics. The larger margin covers that difference.
set eco_hold_margin 0.10

# Routed clock offsets of the grade's balance groups (flow/layout_settings.tcl)
set clock_offsets_file flow/clock_offsets_7p2.tsv
