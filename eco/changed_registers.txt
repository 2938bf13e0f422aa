# Registers of the 1.0 design whose next state release 1.1 changes. New
# registers need no entry. Sign-off's equivalence check proves that no other
# register changed.
u_apb_regs.response_rdata*     # the read mux gains CNT_DROP_THREAD at 0x05C
u_apb_regs.response_error*     # 0x05C is listed, so it no longer answers with an error
u_apb_regs.u_root_gate.u_icg   # the root gate opens while the new counter's increment is pending
