# The lane's reset tree
#
# The lane's reset bypass (u_reset_sync.u_bypass) drives the reset pin of
# every register, and in scan shift this tree also carries TEST_MODE's
# release of the tracking reset, which scan shift bounds to
# ::lane(release_path) (constraints/corr_lane.sdc). Repair at placement
# buffers the net by fanout and load alone and leaves a chain of buffers
# many levels deep. The clock stage takes that chain out and builds a tree of
# three levels in its place: the registers are split by location, in halves
# along the wider side, until each group holds at most
# ::lane(reset_leaf_fanout) pins, each group gets a leaf buffer at its
# center, the leaf buffers are split the same way into groups of at most
# ::lane(reset_branch_fanout) with a branch buffer at each center, and a
# root buffer beside the bypass drives the branch buffers.

# Input pins that a net reaches through buffers, with the buffers on the way
proc reset_tree_reach {net} {
  set leaves {}
  set buffers {}
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$current getBTerms]] > 0} {
      flow_fail "reset net [$current getName] reaches a lane port"
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
        if {$next eq "NULL"} {
          flow_fail "reset buffer [$inst getName] drives nothing"
        }
        lappend buffers $inst
        lappend nets $next
        lappend queue $next
      } else {
        lappend leaves $iterm
      }
    }
  }
  return [list $leaves $buffers $nets]
}

# Split items that each carry a location, {item x y}, in halves along the
# wider side until each group holds at most limit items
proc reset_tree_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [reset_tree_split [lrange $sorted $half end] $limit]]
}

proc reset_tree_center {group} {
  set sx 0
  set sy 0
  foreach item $group {
    incr sx [lindex $item 1]
    incr sy [lindex $item 2]
  }
  set count [llength $group]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc build_lane_reset_tree {report} {
  set block [ord::get_db_block]
  set bypass [$block findInst $::lane(reset_bypass)]
  if {$bypass eq "NULL"} {
    flow_fail "$::lane(reset_bypass) is not in the lane"
  }
  set root_net [[$bypass findITerm X] getNet]
  lassign [reset_tree_reach $root_net] leaves buffers nets
  set depth_before 0
  foreach leaf $leaves {
    set level 0
    set net [$leaf getNet]
    while {$net ne $root_net} {
      incr level
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set net [[$driver findITerm A] getNet]
    }
    set depth_before [expr {max($depth_before, $level)}]
  }

  # Take the old buffers out
  foreach leaf $leaves {
    $leaf disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {$net ne $root_net} {
      odb::dbNet_destroy $net
    }
  }

  # Leaf groups by location, each with a buffer at its center
  set dbu [$block getDbUnitsPerMicron]
  set items {}
  foreach leaf $leaves {
    lassign [iterm_center $leaf] x y
    lappend items [list $leaf $x $y]
  }
  set trunk [odb::dbNet_create $block reset_tree_trunk]
  set leaf_buffers {}
  set index 0
  foreach group [reset_tree_split $items $::lane(reset_leaf_fanout)] {
    set net [odb::dbNet_create $block reset_tree_leaf${index}_net]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lassign [reset_tree_center $group] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::lane(reset_leaf_cell)] reset_tree_leaf$index]
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round([snap_down [um $x] 0.48] * $dbu)}] [expr {round([snap_down [um $y] 3.78] * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend leaf_buffers [list $inst $x $y]
    incr index
  }

  # Branch groups of the leaf buffers, and the root beside the bypass
  set branches 0
  foreach group [reset_tree_split $leaf_buffers $::lane(reset_branch_fanout)] {
    set net [odb::dbNet_create $block reset_tree_branch${branches}_net]
    foreach item $group {
      [[lindex $item 0] findITerm A] connect $net
    }
    lassign [reset_tree_center $group] x y
    place_buffer $::lane(reset_branch_cell) reset_tree_branch$branches $trunk $net [um $x] [um $y]
    incr branches
  }
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      flow_fail "[[$iterm getInst] getName] stays on the bypass's output"
    }
  }
  lassign [inst_center $bypass] x y
  set root [place_buffer $::lane(reset_root_cell) reset_tree_root $root_net $trunk [um $x] [um $y]]

  write_report $report "lane reset tree" [list \
    pins [llength $leaves] \
    buffers_removed [llength $buffers] \
    levels_before $depth_before \
    leaf_buffers [llength $leaf_buffers] \
    branch_buffers $branches \
    levels_after 3 \
  ]
  flow_note "reset tree: [llength $leaves] pins, [llength $buffers] buffers of $depth_before levels replaced by [llength $leaf_buffers] leaf and $branches branch buffers and a root"
}
