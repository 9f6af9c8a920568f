// ============================================================================
// grant_limit.v  Spare gates of the merge grant limit, both pipes
// ============================================================================
module grant_limit (
  input  wire pipe0_head_pop,       // net g_pipe[0].u_pipe.u_merge.head_pop
  input  wire pipe0_head_valid_qn,  // g_pipe[0].u_pipe.u_queue.head_valid QN
  input  wire pipe0_full_qn,        // g_pipe[0].u_pipe.u_queue.full QN
  output wire pipe0_head_first,     // net g_pipe[0].u_pipe.u_merge.head_first, new driver
  input  wire pipe1_head_pop,       // net g_pipe[1].u_pipe.u_merge.head_pop
  input  wire pipe1_head_valid_qn,  // g_pipe[1].u_pipe.u_queue.head_valid QN
  input  wire pipe1_full_qn,        // g_pipe[1].u_pipe.u_queue.full QN
  output wire pipe1_head_first      // net g_pipe[1].u_pipe.u_merge.head_first, new driver
);

  // Each cell stays on one line, as the metal change script reads it.
  // Spare flops show only D and QN, since CLK, SE and SI stay on the spare's
  // clock leaf and scan chain. D is built inverted, so QN carries the true
  // ring bit or limit.

  // ------------------------------------------------------------ pipe 0
  wire pipe0_ring0, pipe0_ring1, pipe0_ring2, pipe0_ring3, pipe0_ring3_n;
  wire pipe0_ring0_d, pipe0_ring1_d, pipe0_ring2_d, pipe0_ring3_d;
  wire pipe0_limit, pipe0_limit_d, pipe0_seventh;

  // twisted ring
  INVx2_ASAP7_75t_R    pipe0_ring3_inverter  (.A(pipe0_ring3), .Y(pipe0_ring3_n));
  NAND2x1_ASAP7_75t_R  pipe0_ring0_gate      (.A(pipe0_head_pop), .B(pipe0_ring3_n), .Y(pipe0_ring0_d));
  NAND2x1_ASAP7_75t_R  pipe0_ring1_gate      (.A(pipe0_head_pop), .B(pipe0_ring0), .Y(pipe0_ring1_d));
  NAND2x1_ASAP7_75t_R  pipe0_ring2_gate      (.A(pipe0_head_pop), .B(pipe0_ring1), .Y(pipe0_ring2_d));
  NAND2x1_ASAP7_75t_R  pipe0_ring3_gate      (.A(pipe0_head_pop), .B(pipe0_ring2), .Y(pipe0_ring3_d));
  SDFHx1_ASAP7_75t_R   pipe0_ring0_flop      (.D(pipe0_ring0_d), .QN(pipe0_ring0));
  SDFHx1_ASAP7_75t_R   pipe0_ring1_flop      (.D(pipe0_ring1_d), .QN(pipe0_ring1));
  SDFHx1_ASAP7_75t_R   pipe0_ring2_flop      (.D(pipe0_ring2_d), .QN(pipe0_ring2));
  SDFHx1_ASAP7_75t_R   pipe0_ring3_flop      (.D(pipe0_ring3_d), .QN(pipe0_ring3));

  // limit after the eighth grant
  NOR2x1_ASAP7_75t_R   pipe0_seventh_gate    (.A(pipe0_ring3_n), .B(pipe0_ring2), .Y(pipe0_seventh));
  OAI22x1_ASAP7_75t_R  pipe0_limit_gate      (.A1(pipe0_limit), .A2(pipe0_seventh), .B1(pipe0_head_pop), .B2(pipe0_head_pop), .Y(pipe0_limit_d));
  SDFHx1_ASAP7_75t_R   pipe0_limit_flop      (.D(pipe0_limit_d), .QN(pipe0_limit));

  // queue head against a new request
  AOI22x1_ASAP7_75t_R  pipe0_first_gate      (.A1(pipe0_limit), .A2(pipe0_full_qn), .B1(pipe0_head_valid_qn), .B2(pipe0_head_valid_qn), .Y(pipe0_head_first));

  // ------------------------------------------------------------ pipe 1
  wire pipe1_ring0, pipe1_ring1, pipe1_ring2, pipe1_ring3, pipe1_ring3_n;
  wire pipe1_ring0_d, pipe1_ring1_d, pipe1_ring2_d, pipe1_ring3_d;
  wire pipe1_limit, pipe1_limit_d, pipe1_seventh;

  // twisted ring
  INVx2_ASAP7_75t_R    pipe1_ring3_inverter  (.A(pipe1_ring3), .Y(pipe1_ring3_n));
  NAND2x1_ASAP7_75t_R  pipe1_ring0_gate      (.A(pipe1_head_pop), .B(pipe1_ring3_n), .Y(pipe1_ring0_d));
  NAND2x1_ASAP7_75t_R  pipe1_ring1_gate      (.A(pipe1_head_pop), .B(pipe1_ring0), .Y(pipe1_ring1_d));
  NAND2x1_ASAP7_75t_R  pipe1_ring2_gate      (.A(pipe1_head_pop), .B(pipe1_ring1), .Y(pipe1_ring2_d));
  NAND2x1_ASAP7_75t_R  pipe1_ring3_gate      (.A(pipe1_head_pop), .B(pipe1_ring2), .Y(pipe1_ring3_d));
  SDFHx1_ASAP7_75t_R   pipe1_ring0_flop      (.D(pipe1_ring0_d), .QN(pipe1_ring0));
  SDFHx1_ASAP7_75t_R   pipe1_ring1_flop      (.D(pipe1_ring1_d), .QN(pipe1_ring1));
  SDFHx1_ASAP7_75t_R   pipe1_ring2_flop      (.D(pipe1_ring2_d), .QN(pipe1_ring2));
  SDFHx1_ASAP7_75t_R   pipe1_ring3_flop      (.D(pipe1_ring3_d), .QN(pipe1_ring3));

  // limit after the eighth grant
  NOR2x1_ASAP7_75t_R   pipe1_seventh_gate    (.A(pipe1_ring3_n), .B(pipe1_ring2), .Y(pipe1_seventh));
  OAI22x1_ASAP7_75t_R  pipe1_limit_gate      (.A1(pipe1_limit), .A2(pipe1_seventh), .B1(pipe1_head_pop), .B2(pipe1_head_pop), .Y(pipe1_limit_d));
  SDFHx1_ASAP7_75t_R   pipe1_limit_flop      (.D(pipe1_limit_d), .QN(pipe1_limit));

  // queue head against a new request
  AOI22x1_ASAP7_75t_R  pipe1_first_gate      (.A1(pipe1_limit), .A2(pipe1_full_qn), .B1(pipe1_head_valid_qn), .B2(pipe1_head_valid_qn), .Y(pipe1_head_first));

endmodule
