read_db $::env(INPUT)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving instance"
}

switch $::env(MUTATION) {
  macro_on_root {
    # The first macro's own clock buffer is fed from the clock port net, ahead of the whole tree.
    set macros {}
    foreach inst [$block getInsts] {
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend macros [$inst getName]
      }
    }
    set macro [$block findInst [lindex [lsort $macros] 0]]
    set buffer [[driver_of [[$macro findITerm clk] getNet]] getInst]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$block findBTerm clk_core] getNet]
    set broken "[$macro getName]/clk"
  }
  delay_chain {
    # Four delay cells go in front of the first tree-fed scan flop outside the spare clusters,
    # placed on the flop itself.
    set flop ""
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL" && [string match BUF* [[[[driver_of $net] getInst] getMaster] getName]]} {
        set flop $inst
        break
      }
    }
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    lassign [$flop getLocation] x y
    for {set index 0} {$index < 4} {incr index} {
      set cell [odb::dbInst_create $block $master "clock_check_delay_$index"]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block "clock_check_delay_net_$index"]
      $net setSigType CLOCK
      [$cell findITerm Y] connect $net
    }
    $clock_pin connect $net
    set broken "[$flop getName]/CLK"
  }
  default {
    error "unknown mutation $::env(MUTATION)"
  }
}

# The database escapes brackets in names, and STA reports them bare.
puts "broken pin: [string map {\\ {}} $broken]"
write_db $::env(OUTPUT)
