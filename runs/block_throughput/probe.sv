// Event log of the block's ports, bound into rop_top_tb for the block throughput run
module block_throughput_probe;
  int fd;

  initial begin
    string path;
    if (!$value$plusargs("events=%s", path)) $fatal(1, "block_throughput_probe needs +events=FILE");
    fd = $fopen(path, "w");
    if (fd == 0) $fatal(1, "block_throughput_probe cannot write %s", path);
    $fdisplay(fd, "# written by runs/block_throughput/probe.sv in rop_top_tb");
  end

  // A cycle stream tile_x tile_y last: quad accepted
  // S cycle stream: quad offered and not accepted
  // W cycle port tile_x tile_y: write-back beat taken
  // N cycle port: write-back not ready
  always @(posedge rop_top_tb.clk) begin
    if (rop_top_tb.drive_on) begin
      for (int s = 0; s < 4; s++) begin
        if (rop_top_tb.quad_valid[s] && rop_top_tb.quad_ready[s])
          $fdisplay(fd, "A %0d %0d %0d %0d %0d", rop_top_tb.cycle, s, rop_top_tb.quad_data[s][141:131],
                    rop_top_tb.quad_data[s][155:145], rop_top_tb.quad_data[s][159]);
        else if (rop_top_tb.quad_valid[s])
          $fdisplay(fd, "S %0d %0d", rop_top_tb.cycle, s);
      end

      for (int w = 0; w < 2; w++)
        if (rop_top_tb.wb_valid[w] && rop_top_tb.wb_ready[w])
          $fdisplay(fd, "W %0d %0d %0d %0d", rop_top_tb.cycle, w, rop_top_tb.wb_addr[w][15:5],
                    rop_top_tb.wb_addr[w][26:16]);
        else if (!rop_top_tb.wb_ready[w])
          $fdisplay(fd, "N %0d %0d", rop_top_tb.cycle, w);
    end
  end

  // end marker, so a cut-off log is seen as such
  final begin
    $fdisplay(fd, "E %0d", rop_top_tb.cycle);
    $fclose(fd);
  end
endmodule

bind rop_top_tb block_throughput_probe block_throughput_probe_i();
