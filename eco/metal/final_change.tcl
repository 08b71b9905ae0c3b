# Final revision, release 1.4: REMOTE_ERRORS[17:16] and ID[7:4] in spare cells
# The nets named here are those of release 1.3's routed final layout, whose DEF the flow checks
# first.

# responses taken and the count's clear
release_net head_accept _027399_
release_net head_error_status _027383_
release_net second_error _027373_
release_net clear _027420_

# read pointer of the response buffer
# The pointer's decode starts the block's longest path, so each bit is taken once, through a
# buffer beside its register, and the status muxes hang off the buffers.
foreach bit {0 1 2} {
  register_net pointer${bit}_n "u_response.buffer_read_pointer\[$bit\]" QN
}

# status bits of the buffer entries, inverted
foreach entry {0 1 2 3 4 5 6 7} {
  register_net entry${entry}_status0_n "u_response.buffer_data\[$entry\]\[10\]" QN
  register_net entry${entry}_status1_n "u_response.buffer_data\[$entry\]\[11\]" QN
}

# register decode of the configuration reads
release_net read_remote_errors _026411_
release_net read_id _026416_

# statuses of the head and of the entry behind it, muxed by the pointer bits
# Every status bit feeds two trees, which the nearest spares of their kinds spread over 100 um,
# so each entry's QN goes through one inverting spare beside the buffer first. The NAND2 and
# NOR2 spares serve as inverters with their inputs joined. Each tree has its own copies of the
# pointer, which reach it through one buffer beside each pointer register.
foreach bit {0 1 2} {
  gate pointer${bit}_copy_n BUF [list A pointer${bit}_n Y pointer${bit}_copy_n] [list pointer${bit}_n]
}
# inverting 2:1 mux: SELECT ? ~IN1 : ~IN0, in either kind of spare
proc mux {name kind select select_n in0 in1 near} {
  if {$kind eq "OAI22"} {
    gate $name OAI22 [list A1 $select A2 $in0 B1 $select_n B2 $in1 Y $name] $near
  } else {
    gate $name AOI22 [list A1 $select_n A2 $in0 B1 $select B2 $in1 Y $name] $near
  }
}
set inverters {INV NAND2 NOR2}
set next 0
foreach entry {0 1 2 3 4 5 6 7} {
  foreach bit {0 1} {
    set kind [lindex $inverters [expr {[incr next] % 3}]]
    set key entry${entry}_status$bit
    if {$kind eq "INV"} {
      gate $key INV [list A ${key}_n Y $key] [list ${key}_n]
    } else {
      gate $key $kind [list A ${key}_n B ${key}_n Y $key] [list ${key}_n]
    }
  }
}
foreach bit {0 1} {
  set kinds {OAI22 AOI22}
  set next 0
  foreach {which offset} {head 0 second 1} {
    set root ${which}_status$bit
    foreach pair {0 1 2 3} {
      set first [expr {(2 * $pair + $offset) % 8}]
      set second [expr {(2 * $pair + 1 + $offset) % 8}]
      mux ${root}_by0_$pair [lindex $kinds [expr {[incr next] % 2}]] ${root}_p0 ${root}_p0_n \
        entry${first}_status${bit} entry${second}_status${bit} {}
    }
    foreach half {0 1} {
      mux ${root}_by1_$half [lindex $kinds [expr {[incr next] % 2}]] p${bit}_1 p${bit}_1_n \
        ${root}_by0_[expr {2 * $half}] ${root}_by0_[expr {2 * $half + 1}] {}
    }
    mux ${root}_n [lindex $kinds [expr {[incr next] % 2}]] p${bit}_2 p${bit}_2_n ${root}_by1_0 ${root}_by1_1 {}
  }
  foreach level {1 2} {
    gate p${bit}_${level}_n BUF [list A pointer${level}_copy_n Y p${bit}_${level}_n] \
      [list head_status${bit}_by1_0 second_status${bit}_by1_1]
    gate p${bit}_$level INV [list A p${bit}_${level}_n Y p${bit}_$level] [list p${bit}_${level}_n]
  }
}

# The first level has eight muxes a status bit, so each of its two trees gets its own copies.
foreach bit {0 1} {
  foreach which {head second} {
    set root ${which}_status$bit
    gate ${root}_p0_n BUF [list A pointer0_copy_n Y ${root}_p0_n] [list ${root}_by0_0 ${root}_by0_3]
    gate ${root}_p0 INV [list A ${root}_p0_n Y ${root}_p0] [list ${root}_p0_n]
  }
}

# the field: updated on a counted error, the second's status first, cleared with the count,
# held otherwise
# Whether an error was taken is known late in the cycle, so it selects in the field's last gate.
gate status_kept AOI21 {A1 head_accept A2 head_error_status B second_error Y status_kept} {head_accept second_error}
gate status_taken INV {A status_kept Y status_taken} {status_kept}
gate second_error_n INV {A second_error Y second_error_n} {second_error}
foreach bit {0 1} {
  gate status${bit}_next AO22 [list A1 status_taken A2 status${bit}_new B1 status_kept \
    B2 status${bit}_hold Y status${bit}_next] {status_kept}
  gate status${bit}_flop flop [list D status${bit}_next QN status${bit}_n] [list status${bit}_next]
  register_name status${bit}_flop "u_response.stat_remote_status\[$bit\]"
  gate status${bit}_hold NOR2 [list A clear B status${bit}_n Y status${bit}_hold] [list status${bit}_next]
  gate status$bit INV [list A status${bit}_n Y status$bit] [list status${bit}_n]
  gate status${bit}_new NOR2 [list A status${bit}_new_n B clear Y status${bit}_new] [list status${bit}_next]
  gate status${bit}_new_n AO22 [list A1 second_error A2 second_status${bit}_n B1 second_error_n \
    B2 head_status${bit}_n Y status${bit}_new_n] [list status${bit}_new]
}

# configuration reads, ORed into the read values that release 1.3 gives the read data
driver_input_net read_value16 {u_cfg.rdata_reg[16]} D A2
driver_input_net read_value17 {u_cfg.rdata_reg[17]} D B1
driver_input_net read_value4 {u_cfg.rdata_reg[4]} D B1
gate read_status0 AO22 {A1 read_value16 A2 read_value16 B1 read_remote_errors B2 status0 Y read_status0}
gate read_status1 AO22 {A1 read_value17 A2 read_value17 B1 read_remote_errors B2 status1 Y read_status1}
gate read_metal_revision AO22 {A1 read_value4 A2 read_value4 B1 read_id B2 read_id Y read_metal_revision}
rewire {u_cfg.rdata_reg[16]} D {A2 A3} read_status0
rewire {u_cfg.rdata_reg[17]} D {B1} read_status1
rewire {u_cfg.rdata_reg[4]} D {B1} read_metal_revision
