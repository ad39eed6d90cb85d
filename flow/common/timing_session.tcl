# One-corner timing session

# Usage: openroad -exit flow/common/timing_session.tcl with ODB, SDC, CORNER
# (slow or fast) and optionally SPEF in the environment. Only the corner's
# own Liberty is loaded, as sign-off does.
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the corner's cells, every threshold voltage, in the platform's
# releases of each library
foreach flavour {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner_tag}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      error "expected one $family $flavour $corner_tag library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}

# Load the design and its constraints
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
with_output_to_variable ::sdc_messages {
  read_sdc $::env(SDC)
}
puts -nonewline $::sdc_messages
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
puts "timing session: $::env(ODB), $corner corner, $::env(SDC)"
