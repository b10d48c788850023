# ============================================================================
# synth_keep.tcl: one reset pipeline register per partition
# ============================================================================

# The reset pipeline's last stage has a register for each slice and one for
# the top, all loaded from the same stage. Synthesis merged them into one
# flip-flop that drove every partition's reset (run R53). Split into single
# flip-flops and kept, each drives its own partition's reset net.
techmap {*reset_control*/c:$driver$slice_stage} {*reset_control*/c:$driver$core_stage}
setattr -set keep 1 {*reset_control*/w:slice_stage} {*reset_control*/w:core_stage} %u %ci1 {t:$_DFF_P_} %i
select -assert-count 5 {*reset_control*/a:keep} {t:$_DFF_P_} %i
