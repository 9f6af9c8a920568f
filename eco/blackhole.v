// ============================================================================
// blackhole.v  Spare gates of the blackhole status bit, both pipes
// ============================================================================
module blackhole (
  input  wire pipe0_target_valid_qn,  // g_pipe[0].u_pipe.u_target.out_target_valid QN
  input  wire pipe0_ttype0_qn,        // g_pipe[0].u_pipe.u_target.out_ttype[0] QN
  input  wire pipe0_ttype1_qn,        // g_pipe[0].u_pipe.u_target.out_ttype[1] QN
  input  wire pipe0_ttype2_qn,        // g_pipe[0].u_pipe.u_target.out_ttype[2] QN
  output wire pipe0_status2,          // g_pipe[0].u_pipe.u_pass_end.end_status[2] D
  input  wire pipe1_target_valid_qn,  // g_pipe[1].u_pipe.u_target.out_target_valid QN
  input  wire pipe1_ttype0_qn,        // g_pipe[1].u_pipe.u_target.out_ttype[0] QN
  input  wire pipe1_ttype1_qn,        // g_pipe[1].u_pipe.u_target.out_ttype[1] QN
  input  wire pipe1_ttype2_qn,        // g_pipe[1].u_pipe.u_target.out_ttype[2] QN
  output wire pipe1_status2           // g_pipe[1].u_pipe.u_pass_end.end_status[2] D
);

  // Each cell stays on one line, as the metal change script reads it.

  // ------------------------------------------------------------ pipe 0
  wire pipe0_valid_upper, pipe0_ttype1, pipe0_lower_one, pipe0_status2_n;

  // valid target of type 5
  NOR2x1_ASAP7_75t_R   pipe0_upper_gate      (.A(pipe0_target_valid_qn), .B(pipe0_ttype2_qn), .Y(pipe0_valid_upper));
  INVx2_ASAP7_75t_R    pipe0_ttype1_inverter (.A(pipe0_ttype1_qn), .Y(pipe0_ttype1));
  NOR2x1_ASAP7_75t_R   pipe0_lower_gate      (.A(pipe0_ttype1), .B(pipe0_ttype0_qn), .Y(pipe0_lower_one));
  NAND2x1_ASAP7_75t_R  pipe0_type_gate       (.A(pipe0_valid_upper), .B(pipe0_lower_one), .Y(pipe0_status2_n));
  INVx2_ASAP7_75t_R    pipe0_status_inverter (.A(pipe0_status2_n), .Y(pipe0_status2));

  // ------------------------------------------------------------ pipe 1
  wire pipe1_valid_upper, pipe1_ttype1, pipe1_lower_one, pipe1_status2_n;

  // valid target of type 5
  NOR2x1_ASAP7_75t_R   pipe1_upper_gate      (.A(pipe1_target_valid_qn), .B(pipe1_ttype2_qn), .Y(pipe1_valid_upper));
  INVx2_ASAP7_75t_R    pipe1_ttype1_inverter (.A(pipe1_ttype1_qn), .Y(pipe1_ttype1));
  NOR2x1_ASAP7_75t_R   pipe1_lower_gate      (.A(pipe1_ttype1), .B(pipe1_ttype0_qn), .Y(pipe1_lower_one));
  NAND2x1_ASAP7_75t_R  pipe1_type_gate       (.A(pipe1_valid_upper), .B(pipe1_lower_one), .Y(pipe1_status2_n));
  INVx2_ASAP7_75t_R    pipe1_status_inverter (.A(pipe1_status2_n), .Y(pipe1_status2));

endmodule
