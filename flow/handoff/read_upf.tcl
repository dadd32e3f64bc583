# Read-back of a level's UPF against its final database

source flow/handoff/common.tcl
set level $::env(HANDOFF_LEVEL)
set upf_file $::env(HANDOFF_UPF)
puts "read_upf $level"

proc result {passed text} {
  if {$passed} {
    puts "  PASS  $text"
  } else {
    puts "  FAIL  $text"
    incr ::failures
  }
}

# UPF commands
# Each command checks its own arguments and records what it declares in the
# dicts below. It runs in the main interpreter but is called from a safe one
# that holds the file, because OpenROAD's own UPF commands use the same names.
namespace eval upf {
  variable top ""
  variable domains {}
  variable ports {}
  variable nets {}
  variable connections {}
  variable states {}
  variable psts {}
  variable strategies {}

  # spec: option -> flag, value or repeat
  proc options {command arguments spec required} {
    set found {}
    set names {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      if {![string match -* $word]} {
        lappend names $word
        continue
      }
      if {![dict exists $spec $word]} {
        error "$command: unknown option $word"
      }
      set kind [dict get $spec $word]
      if {$kind ne "repeat" && [dict exists $found $word]} {
        error "$command: $word given twice"
      }
      if {$kind eq "flag"} {
        dict set found $word 1
        continue
      }
      if {[incr i] == [llength $arguments]} {
        error "$command: $word needs a value"
      }
      if {$kind eq "repeat"} {
        dict lappend found $word [lindex $arguments $i]
      } else {
        dict set found $word [lindex $arguments $i]
      }
    }
    foreach option $required {
      if {![dict exists $found $option]} {
        error "$command: $option is missing"
      }
    }
    if {[llength $names] != 1} {
      error "$command: one name expected, found [llength $names] ($names)"
    }
    dict set found name [lindex $names 0]
    return $found
  }

  proc known {kind table name} {
    if {![dict exists $table $name]} {
      error "unknown $kind $name"
    }
  }

  proc new {kind table name} {
    if {[dict exists $table $name]} {
      error "$kind $name is declared twice"
    }
  }

  proc upf_version {args} {
    set found [options upf_version $args {} {}]
    if {[dict get $found name] ne "2.1"} {
      error "upf_version: version [dict get $found name] is not read, only 2.1"
    }
  }

  proc set_design_top {args} {
    variable top
    set top [dict get [options set_design_top $args {} {}] name]
  }

  proc create_power_domain {args} {
    variable domains
    set found [options create_power_domain $args {-elements value -include_scope flag} {}]
    set name [dict get $found name]
    new "power domain" $domains $name
    set elements [expr {[dict exists $found -elements] ? [dict get $found -elements] : {}}]
    dict for {other domain} $domains {
      foreach element $elements {
        if {$element in [dict get $domain elements]} {
          error "create_power_domain: $element is already in $other"
        }
      }
    }
    dict set domains $name [dict create elements $elements scope [dict exists $found -include_scope] \
      power "" ground ""]
  }

  proc create_supply_port {args} {
    variable domains
    variable ports
    set found [options create_supply_port $args {-domain value} {-domain}]
    set name [dict get $found name]
    new "supply port" $ports $name
    known "power domain" $domains [dict get $found -domain]
    dict set ports $name [dict get $found -domain]
  }

  proc create_supply_net {args} {
    variable domains
    variable nets
    set found [options create_supply_net $args {-domain value -reuse flag} {-domain}]
    set name [dict get $found name]
    set domain [dict get $found -domain]
    known "power domain" $domains $domain
    if {[dict exists $found -reuse]} {
      known "supply net (-reuse)" $nets $name
    } else {
      new "supply net" $nets $name
    }
    dict lappend nets $name $domain
  }

  proc connect_supply_net {args} {
    variable nets
    variable ports
    variable connections
    set found [options connect_supply_net $args {-ports value} {-ports}]
    set net [dict get $found name]
    known "supply net" $nets $net
    foreach port [dict get $found -ports] {
      known "supply port" $ports $port
      new "connection of port" $connections $port
      dict set connections $port $net
    }
  }

  proc set_domain_supply_net {args} {
    variable domains
    variable nets
    set found [options set_domain_supply_net $args {-primary_power_net value -primary_ground_net value} \
      {-primary_power_net -primary_ground_net}]
    set domain [dict get $found name]
    known "power domain" $domains $domain
    foreach {option key} {-primary_power_net power -primary_ground_net ground} {
      set net [dict get $found $option]
      known "supply net" $nets $net
      if {$domain ni [dict get $nets $net]} {
        error "set_domain_supply_net: $net is not a net of $domain"
      }
      dict set domains $domain $key $net
    }
  }

  proc add_port_state {args} {
    variable ports
    variable states
    set found [options add_port_state $args {-state repeat} {-state}]
    set port [dict get $found name]
    known "supply port" $ports $port
    foreach state [dict get $found -state] {
      if {[llength $state] != 2} {
        error "add_port_state: state {$state} is not a name and a value"
      }
      lassign $state name value
      if {$value ne "off" && ![string is double -strict $value]} {
        error "add_port_state: $port $name has value $value"
      }
      if {[dict exists $states $port $name]} {
        error "add_port_state: state $name of $port is declared twice"
      }
      dict set states $port $name $value
    }
  }

  # The port behind a supply named as a port or as a net
  proc supply_port {supply} {
    variable ports
    variable connections
    if {[dict exists $ports $supply]} {
      return $supply
    }
    dict for {port net} $connections {
      if {$net eq $supply} {
        return $port
      }
    }
    error "supply $supply has no port with states"
  }

  proc create_pst {args} {
    variable psts
    set found [options create_pst $args {-supplies value} {-supplies}]
    set name [dict get $found name]
    new "power state table" $psts $name
    foreach supply [dict get $found -supplies] {
      supply_port $supply
    }
    dict set psts $name [dict create supplies [dict get $found -supplies] rows {}]
  }

  proc add_pst_state {args} {
    variable psts
    variable states
    set found [options add_pst_state $args {-pst value -state value} {-pst -state}]
    set name [dict get $found name]
    set pst [dict get $found -pst]
    known "power state table" $psts $pst
    set supplies [dict get $psts $pst supplies]
    set row [dict get $found -state]
    if {[llength $row] != [llength $supplies]} {
      error "add_pst_state: $name has [llength $row] states for [llength $supplies] supplies"
    }
    new "state of $pst" [dict get $psts $pst rows] $name
    foreach supply $supplies state $row {
      if {![dict exists $states [supply_port $supply] $state]} {
        error "add_pst_state: $supply has no state $state"
      }
    }
    dict set psts $pst rows $name $row
  }

  proc set_isolation {args} {
    variable domains
    variable nets
    variable strategies
    set spec {-domain value -elements value -exclude_elements value -applies_to value -clamp_value value
      -isolation_power_net value -isolation_ground_net value -isolation_signal value -isolation_sense value
      -location value}
    set found [options set_isolation $args $spec {-domain -isolation_signal -isolation_power_net
      -isolation_ground_net}]
    set name [dict get $found name]
    new "isolation strategy" $strategies $name
    set domain [dict get $found -domain]
    known "power domain" $domains $domain
    # An element is a domain element or one port of it.
    set listed [dict get $found -elements]
    if {[dict exists $found -exclude_elements]} {
      lappend listed {*}[dict get $found -exclude_elements]
    }
    foreach element $listed {
      regexp {^([^/]+)} $element -> instance
      if {$instance ni [dict get $domains $domain elements]} {
        error "set_isolation: $element is not an element of $domain"
      }
    }
    foreach option {-isolation_power_net -isolation_ground_net} {
      known "supply net" $nets [dict get $found $option]
    }
    foreach {option allowed} {-applies_to {inputs outputs both} -clamp_value {0 1 latch Z}
        -isolation_sense {low high} -location {self parent fanout automatic}} {
      if {[dict exists $found $option] && [dict get $found $option] ni $allowed} {
        error "set_isolation: $option [dict get $found $option] is not one of $allowed"
      }
    }
    dict set strategies $name $found
  }
}

# Read the file in a safe interpreter that knows only the UPF commands above and
# a few Tcl commands, so any other command is an error.
interp create -safe upf_reader
foreach command [upf_reader eval info commands] {
  if {$command ni {set incr for foreach list expr if}} {
    upf_reader hide $command
  }
}
foreach command [info commands upf::*] {
  set name [namespace tail $command]
  if {$name ni {options known new supply_port}} {
    upf_reader alias $name $command
  }
}

set file [open $upf_file]
set text [read $file]
close $file
set commands 0
set refused 0
set command ""
set line_number 0
foreach line [split $text "\n"] {
  incr line_number
  if {$command eq ""} {
    set first $line_number
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
    incr commands
  }
  if {[catch {upf_reader eval $command} message]} {
    puts "  FAIL  $upf_file:$first: $message"
    incr refused
  }
  set command ""
}
result [expr {$refused == 0}] "read $upf_file: $commands commands, $refused refused"
if {$refused > 0} {
  result 0 "database checks not run on a UPF that did not read"
  finish "read_upf $level"
}

# database
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\[ [ \\] ]} $name
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Non-buffer loads and ports reached from a net through buffers
proc sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      lappend found $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[sinks [$output getNet]]
      }
    }
  }
  return $found
}

# The net behind a chain of buffers
proc root_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_buffer $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [root_net [$input getNet]]
        }
      }
    }
  }
  return $net
}

# The first few misses of a check
proc show {misses} {
  foreach miss [lrange $misses 0 2] {
    puts "        $miss"
  }
  if {[llength $misses] > 3} {
    puts "        and [expr {[llength $misses] - 3}] more"
  }
}

proc supply_net {inst type} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq $type} {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "none" : [$net getName]}]
    }
  }
  return [lsort -unique $nets]
}

# design top, ports and nets
result [expr {[$block getName] eq $upf::top}] "design top $upf::top (database block [$block getName])"

set found 0
dict for {port domain} $upf::ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
    incr found
  } else {
    puts "        no supply port $port in the database"
  }
}
result [expr {$found == [dict size $upf::ports]}] \
  "supply ports [dict keys $upf::ports]: $found of [dict size $upf::ports] are supply ports of the block"

set found 0
dict for {name domains} $upf::nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    incr found
  } else {
    puts "        no special supply net $name in the database"
  }
}
result [expr {$found == [dict size $upf::nets]}] \
  "supply nets [dict keys $upf::nets]: $found of [dict size $upf::nets] are special nets of the block"

set found 0
dict for {port name} $upf::connections {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getName] eq $name} {
    incr found
  } else {
    puts "        port $port is not on net $name"
  }
}
result [expr {$found == [dict size $upf::connections]}] \
  "connect_supply_net: $found of [dict size $upf::connections] ports on their nets"

# domains and their cells
set element_master [expr {[info exists ::env(HANDOFF_UPF_MASTER)] ? $::env(HANDOFF_UPF_MASTER) : "(none given)"}]
set owner {}
dict for {name domain} $upf::domains {
  set elements [dict get $domain elements]
  set found 0
  set misses {}
  foreach element $elements {
    set inst [$block findInst [db_name $element]]
    if {$inst eq "NULL"} {
      lappend misses "$name: no instance $element"
    } elseif {[[$inst getMaster] getName] ne $element_master} {
      lappend misses "$name: $element is an instance of [[$inst getMaster] getName], not of $element_master"
    } else {
      incr found
      dict set owner $inst $name
    }
  }
  if {[llength $elements] > 0} {
    show $misses
    result [expr {$found == [llength $elements]}] \
      "$name elements: $found of [llength $elements] are instances of $element_master"
  }
}

set scope_domains {}
dict for {name domain} $upf::domains {
  if {[dict get $domain scope]} {
    lappend scope_domains $name
  }
}
result [expr {[llength $scope_domains] == 1}] "domain of the top scope: $scope_domains"

foreach name [dict keys $upf::domains] {
  set cells($name) 0
  set placed($name) 0
  set misplaced($name) {}
}
foreach inst [$block getInsts] {
  set name [expr {[dict exists $owner $inst] ? [dict get $owner $inst] : [lindex $scope_domains 0]}]
  incr cells($name)
  set power [supply_net $inst POWER]
  set ground [supply_net $inst GROUND]
  if {$power eq [dict get $upf::domains $name power] && $ground eq [dict get $upf::domains $name ground]} {
    incr placed($name)
  } else {
    lappend misplaced($name) "$name: [plain_name [$inst getName]] is on $power and $ground"
  }
}
dict for {name domain} $upf::domains {
  show $misplaced($name)
  result [expr {$cells($name) > 0 && $placed($name) == $cells($name)}] \
    "$name cells on [dict get $domain power] and [dict get $domain ground]: $placed($name) of $cells($name)"
}

# power states
dict for {pst table} $upf::psts {
  set supplies [dict get $table supplies]
  set rows [dict get $table rows]
  foreach supply $supplies {
    set declared [dict keys [dict get $upf::states [upf::supply_port $supply]]]
    set index [lsearch -exact $supplies $supply]
    set used {}
    dict for {row row_states} $rows {
      lappend used [lindex $row_states $index]
    }
    set covered 0
    foreach state $declared {
      if {$state in $used} {
        incr covered
      }
    }
    result [expr {$covered == [llength $declared]}] \
      "$pst covers the states of $supply ($declared): $covered of [llength $declared]"
  }
}

# isolation
set clamp_masters {0,low AND2 1,high OR2}
dict for {name strategy} $upf::strategies {
  set signal [dict get $strategy -isolation_signal]
  set sense [expr {[dict exists $strategy -isolation_sense] ? [dict get $strategy -isolation_sense] : "high"}]
  set clamp [expr {[dict exists $strategy -clamp_value] ? [dict get $strategy -clamp_value] : "0"}]
  set applies [expr {[dict exists $strategy -applies_to] ? [dict get $strategy -applies_to] : "outputs"}]
  set power [dict get $strategy -isolation_power_net]
  set ground [dict get $strategy -isolation_ground_net]

  if {$applies ne "outputs" || ![dict exists $clamp_masters $clamp,$sense]} {
    result 0 "$name: only output clamps of value 0 (sense low) or 1 (sense high) are checked"
    continue
  }
  set pattern [dict get $clamp_masters $clamp,$sense]

  set signal_net [$block findNet [db_name $signal]]
  set loads 0
  set gates 0
  if {$signal_net ne "NULL"} {
    foreach sink [sinks $signal_net] {
      incr loads
      if {![string match "port *" $sink] && [string match $pattern* [[[$sink getInst] getMaster] getName]]} {
        incr gates
      }
    }
  }
  result [expr {$gates > 0}] "$name: isolation signal $signal drives $loads cells, $gates of them $pattern"

  set excluded [expr {[dict exists $strategy -exclude_elements] ? [dict get $strategy -exclude_elements] : {}}]
  foreach element [dict get $strategy -elements] {
    regexp {^([^/]+)/?(.*)$} $element -> instance port
    set inst [$block findInst [db_name $instance]]
    if {$inst eq "NULL"} {
      result 0 "$name: no instance $instance"
      continue
    }
    set total 0
    set good 0
    set misses {}
    foreach iterm [$inst getITerms] {
      set pin "$instance/[[$iterm getMTerm] getName]"
      if {![$iterm isOutputSignal] || $pin in $excluded || ($port ne "" && $pin ne $element)} {
        continue
      }
      incr total
      set net [$iterm getNet]
      set reached [expr {$net eq "NULL" ? {} : [sinks $net]}]
      if {[llength $reached] != 1 || [string match "port *" [lindex $reached 0]]} {
        lappend misses "$pin reaches [llength $reached] loads"
        continue
      }
      set gate [[lindex $reached 0] getInst]
      set gate_name [plain_name [$gate getName]]
      if {![string match $pattern* [[$gate getMaster] getName]]} {
        lappend misses "$pin reaches $gate_name, a [[$gate getMaster] getName]"
        continue
      }
      set enables {}
      foreach input [$gate getITerms] {
        if {[$input isInputSignal] && $input ne [lindex $reached 0]} {
          lappend enables [plain_name [[root_net [$input getNet]] getName]]
        }
      }
      if {$enables ne [list $signal]} {
        lappend misses "$pin reaches $gate_name, enabled by $enables"
      } elseif {[supply_net $gate POWER] ne $power || [supply_net $gate GROUND] ne $ground} {
        lappend misses "$pin reaches $gate_name, on [supply_net $gate POWER] and [supply_net $gate GROUND]"
      } else {
        incr good
      }
    }
    show $misses
    result [expr {$total > 0 && $good == $total}] \
      "$name: outputs of $element each clamped by one $pattern on $signal, $power and $ground: $good of $total"
  }
}

finish "read_upf $level"
