// Clamp groups of a two-slice top for the UPF check cases.
module hpt_top;

  hpt_clamp #(
    .WIDTH (3),
    .IDLE  (1'b0)
  ) u_clamp_channel_0 (
    .iso_en (iso_en),
    .d      (channel_raw[0]),
    .q      (channel_clamped[0])
  );

  hpt_clamp #(
    .WIDTH (1),
    .IDLE  (1'b1)
  ) u_clamp_status_0 (
    .iso_en (iso_en),
    .d      (status_raw[0]),
    .q      (status_clamped[0])
  );

  hpt_clamp #(
    .WIDTH (3),
    .IDLE  (1'b0)
  ) u_clamp_channel_1 (
    .iso_en (iso_en),
    .d      (channel_raw[1]),
    .q      (channel_clamped[1])
  );

  hpt_clamp #(
    .WIDTH (1),
    .IDLE  (1'b1)
  ) u_clamp_status_1 (
    .iso_en (iso_en),
    .d      (status_raw[1]),
    .q      (status_clamped[1])
  );

endmodule
