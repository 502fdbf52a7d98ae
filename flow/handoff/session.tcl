# LIBRARIES
# One corner a session. The SRAMs have a typical view only, which the constraints derate.
# The kit's clock-gate view stops the clock while scan_en is held high, so the sequential
# cells come from copies without that condition, as in the hand-off SDC check.
proc read_kit_libraries {corner with_srams} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
    }
    read_liberty [lindex [glob $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib] 0]
  }
  if {$with_srams} {
    foreach sram {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
      read_liberty $lib_dir/$sram.lib
    }
  }
}

# Early and late rising arrival of a clock at a pin.
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock] $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  list $early $late
}
