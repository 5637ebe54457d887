# The misses that signoff/pending lists for the clock tree, the SRAM paths
# and capacitance, as make report-final read them on the final database of
# the run that the pending rows name. The target fails where a later
# database reads worse, so that a miss can only shrink from run to run. A
# figure whose target is met has no entry.
set listed_figures {
    insertion_ns 4.632
    skew_ns 0.901
    capacitance_pins 6
}
