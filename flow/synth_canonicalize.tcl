# Sourced by the flow's synthesis ahead of its coarse passes (SYNTH_CANONICALIZE_TCL).
#
# The ready queue's slot array (wve_frontend, logic [5:0] ready_slot [READY_DEPTH], 64 entries) is mapped
# to one register per entry here, before the coarse passes merge its 64 write ports into wide ones. With
# them merged, synthesis kept it as two 192-bit words, ready_slot[0] and ready_slot[1], whose bits carry
# neither the RTL's entry nor its bit index, and sign-off's rtl check paired 63 of them with the wrong RTL
# register (run 21). Mapped here, the registers are ready_slot[ENTRY][BIT] like every other array's.
#
# The selections are asserted, so that a renamed or vanished array stops synthesis instead of being skipped.
select -assert-count 1 wve_frontend*/ready_slot
memory_collect wve_frontend*/ready_slot
memory_map wve_frontend*/ready_slot
select -assert-none wve_frontend*/ready_slot
