# ============================================================================
# spare_registers.txt  Spare flops of the gate modules and their registers
# ============================================================================
# Gate module flop   Register of the patched RTL

# grant limit, pipe 0
pipe0_ring0_flop     g_pipe[0].u_pipe.u_merge.grant_ring[0]
pipe0_ring1_flop     g_pipe[0].u_pipe.u_merge.grant_ring[1]
pipe0_ring2_flop     g_pipe[0].u_pipe.u_merge.grant_ring[2]
pipe0_ring3_flop     g_pipe[0].u_pipe.u_merge.grant_ring[3]
pipe0_limit_flop     g_pipe[0].u_pipe.u_merge.grant_limit

# grant limit, pipe 1
pipe1_ring0_flop     g_pipe[1].u_pipe.u_merge.grant_ring[0]
pipe1_ring1_flop     g_pipe[1].u_pipe.u_merge.grant_ring[1]
pipe1_ring2_flop     g_pipe[1].u_pipe.u_merge.grant_ring[2]
pipe1_ring3_flop     g_pipe[1].u_pipe.u_merge.grant_ring[3]
pipe1_limit_flop     g_pipe[1].u_pipe.u_merge.grant_limit
