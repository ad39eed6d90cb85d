# Per-tile and per-slice register copies kept apart

# The RTL gives each tile and each slice its own copy of the control, reset
# and BIST registers, so that each copy can sit beside the unit that it
# feeds and no one register drives the whole row. Synthesis merges equal
# registers (wreduce takes the replicated bits of one word, opt_merge equal
# one-bit registers), and then one register fed all eight tiles across
# 760 um: u_sequencer.ctl_en[0] to u_tile7/ctl_en was the worst setup path
# of top-route-bfba812 (-225.7 ps). Each register named here is split into
# one-bit cells and kept, which both passes honour. Sourced by the flow
# (SYNTH_CANONICALIZE_TCL) on the elaborated, unflattened design.
#
# The sequencer's stage_mode_q and stage_src_q are unpacked arrays, which
# the frontend reads as memories. They are mapped to registers here, so that
# the stage_mode_q copies can be kept too: once they merged, the kept
# ctl_step_mode copies had equal inputs and merged in turn, two registers
# for the eight tiles.
memory_collect icx_sequencer$*
memory_map icx_sequencer$*

set icx_kept_registers {
  icx_reset        {slice_rst_n sequencer_rst_n regs_rst_n bist_rst_n}
  icx_sequencer    {stage_valid_q stage_en_q *stage_mode_q* ctl_step_valid ctl_en ctl_step_mode *hold_reset_q}
  icx_spine_centre {step_valid_q step_mode_q}
  icx_spill_slice  {bist_tail_q}
}
proc icx_kept_count {selection} {
  set lines [split [tee -q -s result.string select -list $selection] "\n"]
  return [llength [lsearch -all -inline -not -exact [lmap line $lines {string trim $line}] ""]]
}
set icx_kept_total 0
foreach {module wires} $icx_kept_registers {
  foreach wire $wires {
    select -set icx_words "$module\$*/w:$wire" %ci1 t:\$*dff* %i
    set words [icx_kept_count @icx_words]
    if {$words == 0} {
      error "synth_keep: no register drives $module/$wire"
    }
    simplemap @icx_words
    select -set icx_bits "$module\$*/w:$wire" %ci1 t:\$_*DFF* %i
    set bits [icx_kept_count @icx_bits]
    if {$bits == 0} {
      error "synth_keep: $module/$wire has no one-bit register after the split"
    }
    setattr -set keep 1 @icx_bits
    puts "synth_keep: $module/$wire: $words words, $bits one-bit registers kept"
    incr icx_kept_total $bits
  }
}
puts "synth_keep: $icx_kept_total registers kept"
select -clear
