# ---------------------------------------------------------------------------
# parasitics.tcl : extraction of the routed wires
# ---------------------------------------------------------------------------

# The hand-off SPEF and the bank-to-stream report both extract here, so the
# report times the parasitics that the chip team receives. The timer sees
# an extraction only once its SPEF is read back.
proc extract_routed_parasitics {spef} {
    extract_parasitics -ext_model_file $::platform_dir/$::extraction_rules
    write_spef $spef
    read_spef $spef
}

