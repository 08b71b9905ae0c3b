# Base revision, release 1.4: REMOTE_ERRORS[17:16] and ID[7:4] in spare cells
# The nets named here are those of release 1.3's routed base layout, whose DEF the flow checks
# first.

# responses taken and the count's clear
# The count's own increment enable also stops at saturation, which the field must not, so the
# update is built from the head's acceptance, which is low when either of two nets is high,
# and its nonzero status.
release_net head_refused _025438_
release_net head_held _021319_
release_net head_status_zero _025520_
release_net no_clear _025500_
release_net clear _025499_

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
release_net read_remote_errors _024719_
release_net read_id _024691_

# the head's status, muxed by the pointer bits
foreach bit {0 1 2} {
  gate pointer${bit}_copy_n BUF [list A pointer${bit}_n Y pointer${bit}_copy_n] [list pointer${bit}_n]
  gate pointer${bit}_copy INV [list A pointer${bit}_copy_n Y pointer${bit}_copy]
}
foreach bit {0 1} {
  foreach pair {0 1 2 3} {
    set first [expr {2 * $pair}]
    set second [expr {2 * $pair + 1}]
    gate head_status${bit}_by0_$pair OAI22 [list A1 pointer0_copy A2 entry${first}_status${bit}_n \
      B1 pointer0_copy_n B2 entry${second}_status${bit}_n Y head_status${bit}_by0_$pair]
  }
  foreach half {0 1} {
    gate head_status${bit}_by1_${half}_n AOI22 [list A1 pointer1_copy_n A2 head_status${bit}_by0_[expr {2 * $half}] \
      B1 pointer1_copy B2 head_status${bit}_by0_[expr {2 * $half + 1}] Y head_status${bit}_by1_${half}_n]
  }
  gate head_status$bit AOI22 [list A1 pointer2_copy_n A2 head_status${bit}_by1_0_n \
    B1 pointer2_copy B2 head_status${bit}_by1_1_n Y head_status$bit]
}

# the field: updated on a counted error, cleared with the count, held otherwise
# Whether the head is refused is known late in the cycle, so it enters the update last.
gate status_error_early NOR2 {A head_status_zero B head_held Y status_error_early} {head_refused}
gate status_update_early_n NAND2 {A status_error_early B no_clear Y status_update_early_n} {head_refused}
gate status_update NOR2 {A status_update_early_n B head_refused Y status_update} {head_refused}
gate status_update_n INV {A status_update Y status_update_n} {status_update}
foreach bit {0 1} {
  gate status${bit}_next AO22 [list A1 status_update A2 head_status$bit B1 status_update_n \
    B2 status${bit}_hold Y status${bit}_next] {status_update}
  gate status${bit}_flop flop [list D status${bit}_next QN status${bit}_n]
  register_name status${bit}_flop "u_response.stat_remote_status\[$bit\]"
  gate status${bit}_hold NOR2 [list A clear B status${bit}_n Y status${bit}_hold]
  gate status$bit INV [list A status${bit}_n Y status$bit]
}

# configuration reads, ORed into the read values that release 1.3 gives the read data
driver_input_net read_value16 {u_cfg.rdata_reg[16]} D B1
driver_input_net read_value17 {u_cfg.rdata_reg[17]} D A2
driver_input_net read_value4 {u_cfg.rdata_reg[4]} D B1
gate read_status0 AO22 {A1 read_value16 A2 read_value16 B1 read_remote_errors B2 status0 Y read_status0}
gate read_status1 AO22 {A1 read_value17 A2 read_value17 B1 read_remote_errors B2 status1 Y read_status1}
gate read_metal_revision AO22 {A1 read_value4 A2 read_value4 B1 read_id B2 read_id Y read_metal_revision}
rewire {u_cfg.rdata_reg[16]} D {B1} read_status0
rewire {u_cfg.rdata_reg[17]} D {A2 A3} read_status1
rewire {u_cfg.rdata_reg[4]} D {B1} read_metal_revision
