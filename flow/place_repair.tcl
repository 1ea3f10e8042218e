source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_DIR)/1_global.odb

# the scan enable tree was kept whole through global placement, and is sized from here on
unset_dont_touch [get_cells scan_en_tree_*]
unset_dont_touch [get_nets scan_en_tree_*]

estimate_parasitics -placement
buffer_ports

# buffer_ports leaves out inputs held by case analysis, so each scan input gets its own here
foreach port [get_ports {scan_in[*]}] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects $port] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}

# the cells between a lane group's flops and its pins join the group, so that they stay at the pins
proc path_to_port {net depth} {
  if {[llength [$net getBTerms]] > 0} {
    return [list {}]
  }
  set paths {}
  if {$depth == 0} {
    return $paths
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set out [$inst findITerm Y]
    if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$out getNet] ne "NULL"} {
      foreach path [path_to_port [$out getNet] [expr {$depth - 1}]] {
        lappend paths [concat $inst $path]
      }
    }
  }
  return $paths
}

foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach path [path_to_port [$iterm getNet] 3] {
          foreach cell $path {
            if {[$cell getGroup] eq "NULL"} {
              $group addInst $cell
            }
          }
        }
      }
    }
  }
}

repair_design

save_stage 2_repair
