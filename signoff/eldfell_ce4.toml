include = "signoff/eldfell_ce4.limits.toml"
name = "eldfell_ce4"
design = "ce4/design.json"
patience = 12

[vars]
flow = "build/ce4/flow"

[files]
synth = "$flow/synth/synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["build/ce4/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/ce4/src/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after the first placement"

[[coverage.exclude]]
module = "apb_regs"
text = ["end else if (field_write) begin"]
reason = "the bank clock gate opens only for a field write or the APB reset, so an edge with neither comes only with scan_en high"

[[coverage.exclude]]
module = "apb_regs"
text = ["default: ;"]
reason = "a field write decodes offsets 0 to 7 only, and each of them has its own arm"

[[coverage.exclude]]
module = "apb_regs"
text = ["else if (params_hit)"]
reason = "a read without apb_slverr hits a bank, STATUS, CORE_STATUS or PARAMS, so the chain never falls through"

[[coverage.exclude]]
module = "seq_ctrl"
text = ["default: begin"]
reason = "the state register resets to IDLE and takes only next_state, which is always one of the eleven named states, so codes 11 to 15 never occur"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches in the scan chains, one in front of each APB flop or APB synchronizer, clocked by the core flop before it"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word is ignored, as the interface gives it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset_sync.stage1", "u_core.u_core_reset_to_apb.stage1"]
reason = "the core reset is released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_core.u_apb_reset_sync.stage1", "u_core.u_apb_reset_to_core.stage1", "u_core.u_apb_reset_to_core.q"]
reason = "the APB reset is released through a synchronizer in each domain; the core's synchronizer is also cleared by it at once, so that the core sees an APB reset made while its clock is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_apb_regs.g_bank[*].committed"]
reason = "each bank's commit level enters the core through a two-flop synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_seq_ctrl.status_toggle"]
to = ["u_core.u_apb_regs.u_status_toggle_sync.stage1"]
reason = "the status loop's toggle, inverted at each send of the CORE_STATUS word and only once the previous send is taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_apb_regs.status_taken"]
to = ["u_core.u_seq_ctrl.u_status_taken_sync.stage1"]
reason = "the toggle level that the APB side has taken, which frees the core for its next send"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_apb_regs.status_refresh"]
to = ["u_core.u_seq_ctrl.u_status_refresh_sync.stage1"]
reason = "the refresh that the APB side inverts after each clear and for each release, never again before the core has answered it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_seq_ctrl.status_held", "u_core.u_seq_ctrl.status_echo"]
to = ["u_core.u_apb_regs.status_word", "u_core.u_apb_regs.status_answered"]
reason = "the held word and its echo are static from the toggle's change until the APB side has loaded them, on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = [
  "u_core.u_apb_regs.g_bank[*].coef0",
  "u_core.u_apb_regs.g_bank[*].coef1",
  "u_core.u_apb_regs.g_bank[*].coef2",
  "u_core.u_apb_regs.g_bank[*].crb0",
  "u_core.u_apb_regs.g_bank[*].first_symbol",
  "u_core.u_apb_regs.g_bank[*].lane_mask",
  "u_core.u_apb_regs.g_bank[*].layer_mask",
  "u_core.u_apb_regs.g_bank[*].low_papr",
  "u_core.u_apb_regs.g_bank[*].nid*_scid*",
  "u_core.u_apb_regs.g_bank[*].nscid",
  "u_core.u_apb_regs.g_bank[*].prbs",
  "u_core.u_apb_regs.g_bank[*].slot",
  "u_core.u_apb_regs.g_bank[*].threshold",
  "u_core.u_apb_regs.g_bank[*].two_identities",
  "u_core.u_apb_regs.g_bank[*].two_rounds",
  "u_core.u_apb_regs.g_bank[*].two_symbols",
]
to = ["u_core.u_seq_ctrl.job_cfg"]
reason = "bank fields are static while the bank is committed, and the core copies them only while its synchronized commit level is high"

# Loop faults of the derivative, each planted in its patched copy; the
# status loop bench (make ce4-loop-bench) must catch every one

[[fault]]
name = "release_count_seen"
patch = "ce4/faults/release_count_seen.patch"
command = "make ce4-loop-bench"
says = "release bound"

[[fault]]
name = "first_load_dropped"
patch = "ce4/faults/first_load_dropped.patch"
command = "make ce4-loop-bench"
says = "sent word"

[[fault]]
name = "resend_unchanged"
patch = "ce4/faults/resend_unchanged.patch"
command = "make ce4-loop-bench"
says = "send rule"

[[fault]]
name = "release_held_by_other_bank"
patch = "tests/faults/release_held_by_other_bank.patch"
command = "make ce4-loop-bench"
says = "pair bound"
