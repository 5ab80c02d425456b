# One fault in a scan link, made in memory, then a check run on it
# Run by openroad with LEVEL, BUILD_DIR, STAGE, CHECK and FAULT set, and the
# names that the fault needs (GATE, SPARE, LOAD). Nothing is written back.

proc first_flop {block} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      return $inst
    }
  }
  error "no scan flop outside the spares"
}

proc move {iterm net} {
  $iterm disconnect
  $iterm connect $net
  puts "fault: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$net getName]"
}

proc make_fault {} {
  set block [ord::get_db_block]
  switch $::env(FAULT) {
    gate_enable {
      move [[$block findInst $::env(GATE)] findITerm B] [$block findNet _00002_]
    }
    gate_bypass {
      set gate [$block findInst $::env(GATE)]
      foreach iterm [[[$gate findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          move $iterm [[$gate findITerm A] getNet]
        }
      }
    }
    input_to_data {
      set net [[[$block findInst scan_chain0_in_buffer] findITerm Y] getNet]
      move [[first_flop $block] findITerm D] $net
    }
    spare_load {
      set net [[[$block findInst $::env(SPARE)] findITerm QN] getNet]
      move [[$block findInst $::env(LOAD)] findITerm A] $net
    }
    spare_to_data {
      set net [[[$block findInst $::env(SPARE)] findITerm QN] getNet]
      move [[first_flop $block] findITerm D] $net
    }
    default {
      error "unknown fault $::env(FAULT)"
    }
  }
}

# The check loads its own database, so the fault goes in behind read_db.
rename read_db read_db_unchanged
proc read_db {args} {
  read_db_unchanged {*}$args
  make_fault
}

source $::env(CHECK)
