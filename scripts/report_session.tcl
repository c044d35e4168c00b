# Report session set-up

proc say {message} {
  puts "$::script: $message"
  flush stdout
}

proc give_up {message} {
  puts stderr "$::script: FAIL: $message"
  exit 1
}

# Exit with the verdict, or pass when the failure reasons are exactly those expected
proc finish {verdict reasons} {
  if {$::expected_failures eq ""} {
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
  }
  set expected [lsort -unique $::expected_failures]
  set seen [lsort -unique $reasons]
  if {$seen ne $expected} {
    say "expected failure on [join $expected {, }], seen [expr {[llength $seen] ? [join $seen {, }] : "none"}]"
    exit 1
  }
  say "expected failure seen: [join $expected {, }]"
  exit 0
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Check the inputs
foreach name {ODB SDC CORNER REPORT FLOW_HOME} {
  if {[setting $name] eq ""} {
    give_up "$name is not set"
  }
}
set database [setting ODB]
set sdc [setting SDC]
set corner [setting CORNER]
set report [setting REPORT]
set spef [setting SPEF]
set fakeram_dir [setting FAKERAM_LIB_DIR build/fakeram]
set expected_failures [setting EXPECT_FAIL]
set platform [file join [setting FLOW_HOME] platforms asap7]
if {![dict exists {slow SS fast FF} $corner]} {
  give_up "CORNER must be slow or fast, not '$corner'"
}
set corner_tag [dict get {slow SS fast FF} $corner]
foreach file [list $database $sdc] {
  if {![file isfile $file]} {
    give_up "$file does not exist"
  }
}
if {$spef ne "" && ![file isfile $spef]} {
  give_up "$spef does not exist"
}

# Read the layout
say "reading $database"
if {[file extension $database] eq ".def"} {
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef [file join $platform lef $macro.lef]
  }
  read_def $database
} else {
  read_db $database
}

# Find the threshold flavours and macros in use
set flavours {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
if {![dict size $flavours]} {
  give_up "no ASAP7 standard cells in $database"
}

# Read the Liberty of the corner, in the releases that the flow reads
set libraries {}
foreach flavour [lsort [dict keys $flavours]] {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set file [file join $platform lib NLDM asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_$release]
    if {![file isfile $file]} {
      give_up "$file does not exist"
    }
    lappend libraries $file
  }
}
foreach macro [lsort [dict keys $macros]] {
  set file [file join $fakeram_dir $macro.lib]
  if {![file isfile $file]} {
    give_up "$file does not exist (make fakeram-libs)"
  }
  lappend libraries $file
}
say "reading [llength $libraries] Liberty files for the $corner corner"
foreach file $libraries {
  read_liberty $file
}

# Read parasitics and constraints
if {$spef ne ""} {
  say "reading $spef"
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set parasitics "extracted, $spef"
} else {
  set parasitics "ESTIMATE from placement (estimate_parasitics -placement), not extracted"
}
read_sdc $sdc

# Count buffers and inverters on clock nets
set tree_cells 0
foreach inst [get_cells -hierarchical *] {
  set cell [$inst liberty_cell]
  if {$cell in {"" NULL} || !([$cell is_buffer] || [$cell is_inverter])} {
    continue
  }
  set pins [get_pins -of_objects $inst -filter "direction == input"]
  if {[llength $pins] == 1 && [sta::is_clock [lindex $pins 0]]} {
    incr tree_cells
  }
}
