# Liberty of one corner (SS, TT or FF) for the three thresholds, the macros' run-time views and, at the top,
# the caller's view of that corner.
proc read_libraries {{corner SS} {scene {}}} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend files [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    lappend files $::env(MBC_BUILD)/macros/$macro.lib
  }
  if {$::env(MBC_LEVEL) eq "mbc_top"} {
    lappend files $::env(MBC_BUILD)/mbc_caller/abstract/mbc_caller_$corner.lib
  }
  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# settings shared by every stage once a design is loaded
proc prepare_design {} {
  # DFFHQx4 has no scan twin, and the clock gates stay the ICGx1 of the RTL
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc open_database {path {corner SS}} {
  read_libraries $corner
  read_db $path
  prepare_design
}

# Slow and fast corner in one session, for the stages that repair hold. Views written from such a session would mix
# the corners, so abstracts and sign-off read one corner at a time.
proc open_database_corners {path} {
  define_corners SS FF
  read_libraries SS SS
  read_libraries FF FF
  read_db $path
  prepare_design
}

# Every object that a constraint names must exist. OpenSTA only warns about a name that matches nothing,
# so the messages of read_sdc are kept and searched.
proc read_constraints {path} {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|matches nothing|no .* matched).*$} $messages line]} {
    error "constraints name an object that does not exist: $line"
  }
}
