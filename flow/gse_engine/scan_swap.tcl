proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set scan_enable [$block findNet scan_enable]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_enable]
    [$block findBTerm scan_enable] connect $scan_enable
  }

  # required pins of the scan masters, as the Liberty gives them
  foreach lib_cell [get_lib_cells */SDFHx*] {
    set pins [lmap pin [get_lib_pins -of_objects $lib_cell] {get_property $pin name}]
    foreach needed {D SI SE CLK QN} {
      if {$needed ni $pins} {
        utl::error FLW 60 "[get_name $lib_cell] has no pin $needed"
      }
    }
  }

  # Every flop becomes its SDFH twin of the same size and threshold, since
  # scan_replace does not run on ASAP7. DFFHQN and SDFH both give QN = !D, so
  # their pins map one to one. A flop with a true Q gets SDFHx4 and an inverter.
  set swapped 0
  set inverted 0
  foreach pin [sta::all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match SDFH* $master_name]} {
      continue
    }
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
      set target SDFH${size}_ASAP7_75t_$vt
      set invert 0
    } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
      set target SDFHx4_ASAP7_75t_$vt
      set invert 1
    } else {
      utl::error FLW 61 "[$inst getName] ($master_name) has no scan twin"
    }
    set master [$db findMaster $target]
    if {$master eq "NULL"} {
      utl::error FLW 62 "scan master $target is not loaded"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    [$scan_inst findITerm D] connect [dict get $nets D]
    [$scan_inst findITerm CLK] connect [dict get $nets CLK]
    [$scan_inst findITerm SE] connect $scan_enable
    if {!$invert} {
      if {[dict exists $nets QN]} {
        [$scan_inst findITerm QN] connect [dict get $nets QN]
      }
    } else {
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      [$scan_inst findITerm QN] connect $inverted_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect [dict get $nets Q]
      incr inverted
    }
    incr swapped
  }
  utl::info FLW 63 "$swapped flip-flops swapped to SDFH, $inverted with an inverter on Q"
}
