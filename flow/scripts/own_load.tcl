# ---------------------------------------------------------------------------
# own_load.tcl    Common setup of the layout checks
# ---------------------------------------------------------------------------

namespace eval check {
  variable name   ""
  variable report ""
}

# ---------------------------------------------------------------------------
# Output and verdict
# ---------------------------------------------------------------------------

proc check::begin {check_name} {
  variable name $check_name
  variable report
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    file mkdir [file dirname $::env(REPORT)]
    set report [open $::env(REPORT) w]
  }
}

proc check::line {{text ""}} {
  variable report
  set text [string trimright $text]
  puts $text
  if {$report ne ""} {
    puts $report $text
  }
}

proc check::finish {passed figure} {
  variable name
  variable report
  check::line [format "%s %s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {$report ne ""} {
    close $report
  }
  exit [expr {$passed ? 0 : 1}]
}

proc check::abort {message} {
  check::line "error: $message"
  check::finish 0 error
}

# Any Tcl or tool error inside the body ends the check as a failure
proc check::run {body} {
  if {[catch {uplevel #0 $body} message]} {
    check::abort $message
  }
  check::abort "check ended without a verdict"
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

proc check::env_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  if {![file isfile $::env($variable)]} {
    error "$variable names no file: $::env($variable)"
  }
  return $::env($variable)
}

proc check::env_number {variable default} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return $default
  }
  if {![string is double -strict $::env($variable)]} {
    error "$variable is not a number: $::env($variable)"
  }
  return $::env($variable)
}

proc check::platform_dir {} {
  if {![info exists ::env(FLOW_HOME)] || ![file isdirectory $::env(FLOW_HOME)/platforms/asap7]} {
    error "FLOW_HOME is not set or holds no asap7 platform"
  }
  return $::env(FLOW_HOME)/platforms/asap7
}

proc check::read_odb {} {
  set odb [check::env_file CHECK_ODB]
  read_db $odb
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$odb holds no block"
  }
  check::line [format "%-12s %s" database $odb]
  return $block
}

# ---------------------------------------------------------------------------
# Libraries of one corner
# ---------------------------------------------------------------------------

# The lists follow the WC and BC NLDM lists of the platform config, with the
# VT flavours of ASAP7_USE_VT (LVT RVT SLVT unless set)
proc check::corner_lib_files {} {
  if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) ni {slow fast}} {
    error "CHECK_CORNER must be slow or fast"
  }
  set process [dict get {slow SS fast FF} $::env(CHECK_CORNER)]
  set lib_dir [check::platform_dir]/lib/NLDM

  set flavours {LVT RVT SLVT}
  if {[info exists ::env(ASAP7_USE_VT)] && [string trim $::env(ASAP7_USE_VT)] ne ""} {
    set flavours $::env(ASAP7_USE_VT)
  }
  set files {}
  foreach flavour $flavours {
    if {![regexp {^(L|R|SL|SRAM)VT$} $flavour -> tag]} {
      error "unknown VT flavour $flavour in ASAP7_USE_VT"
    }
    foreach template {
      AO_%sVT_%s_nldm_211120.lib.gz
      INVBUF_%sVT_%s_nldm_220122.lib.gz
      OA_%sVT_%s_nldm_211120.lib.gz
      SEQ_%sVT_%s_nldm_220123.lib
      SIMPLE_%sVT_%s_nldm_211120.lib.gz
    } {
      lappend files $lib_dir/asap7sc7p5t_[format $template $tag $process]
    }
  }
  return $files
}

proc check::sram_lib_files {} {
  if {[info exists ::env(CHECK_SRAM_LIBS)] && $::env(CHECK_SRAM_LIBS) ne ""} {
    return $::env(CHECK_SRAM_LIBS)
  }
  set files {}
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
    lappend files [check::platform_dir]/lib/NLDM/$macro.lib
  }
  return $files
}

proc check::read_corner_libs {} {
  source [check::platform_dir]/liberty_suppressions.tcl
  set files [concat [check::corner_lib_files] [check::sram_lib_files]]
  foreach file $files {
    if {![file isfile $file]} {
      error "missing Liberty file $file"
    }
    read_liberty $file
  }
  check::line [format "%-12s %s, %d Liberty files" corner $::env(CHECK_CORNER) [llength $files]]
  return $files
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

# The functional SDC derives its port budgets from the clock arrival, so it
# is told that the tree stands before it is read
proc check::read_timing {} {
  set sdc [check::env_file CHECK_SDC]
  set ::clock_tree_built 1
  read_sdc $sdc
  check::line [format "%-12s %s" constraints $sdc]

  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [check::env_file CHECK_SPEF]
    check::line [format "%-12s %s" parasitics $::env(CHECK_SPEF)]
  } else {
    source [check::platform_dir]/setRC.tcl
    estimate_parasitics -placement
    check::line [format "%-12s %s" parasitics "estimated from placement"]
  }
}

# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic. The kit gives fillers and decaps
# the class CORE SPACER and taps CORE WELLTAP, and the names are matched too.
proc check::physical_only {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                             ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
    return 1
  }
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc check::master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc check::microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
