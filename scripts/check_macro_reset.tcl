# Macro fan-in reset check

foreach name {NETLIST LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: environment variable $name is not set"
    exit 1
  }
}

# Read the design
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design alrescha

# Find the macros
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_count 6
if {[info exists ::env(ALR_MACRO)]} {
  set macro_master $::env(ALR_MACRO)
  set macro_count $::env(ALR_MACRO_COUNT)
}
set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
puts "macros found: [llength $macros]"
if {[llength $macros] != $macro_count} {
  puts "FAIL: expected $macro_count macros of $macro_master"
  exit 1
}

# Trace every functional input pin back to its registers
set checked_pins 0
set checked_registers 0
set failures 0
foreach macro $macros {
  set macro_name [get_full_name $macro]
  set registers {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "A_CLK" || $pin_name eq "A_DLY" || [string match "A_BIST_*" $pin_name]} {
      continue
    }
    incr checked_pins
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
      dict set registers [get_full_name $cell] $cell
    }
  }
  puts "$macro_name: [dict size $registers] registers in the fan-in"

  # Check each register's asynchronous pins
  # A reset or set that is not tied off can change the macro pin inside the macro's setup and hold window.
  dict for {cell_name cell} $registers {
    incr checked_registers
    foreach async_pin {RESET_B SET_B} {
      set pins [get_pins -quiet $cell_name/$async_pin]
      if {[llength $pins] == 0} {
        continue
      }
      set tied 0
      set net [get_nets -quiet -of_objects $pins]
      if {[llength $net] > 0} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          if {[get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tiehi"} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        puts "FAIL: $cell_name/$async_pin ([get_property $cell ref_name]) is not tied off and feeds $macro_name"
        incr failures
      }
    }
  }
}

puts "checked $checked_pins macro pins and $checked_registers registers"
if {$checked_pins == 0 || $checked_registers == 0} {
  puts "FAIL: nothing was traced"
  exit 1
}
if {$failures > 0} {
  puts "FAIL: $failures asynchronous reset or set pins in the fan-in of macro pins"
  exit 1
}
puts "PASS: no register with an asynchronous reset or set drives a macro pin"
