// Times of the workload's rows and the SRAM accesses inside a power window
`timescale 1ns / 1ps

module psi_power_sram_count (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic        read,
  input logic [8:0]  address,
  input logic [63:0] write_data,
  input logic [63:0] write_mask,
  input real         from_ns,
  input real         to_ns,
  input real         half_ns
);

  // Clock edges by the state of enable, write and read, and the rising and
  // falling bits of each input group (address, data, mask, enable, write,
  // read) by the state of enable
  longint      window_count [8];
  longint      run_count [8];
  longint      window_rise [6][2];
  longint      window_fall [6][2];
  longint      run_rise [6][2];
  longint      run_fall [6][2];
  logic [63:0] last [6];
  logic [63:0] now [6];
  logic        started;
  real         edge_ns;
  int          rises;
  int          falls;

  initial begin
    started = 1'b0;
    for (int state = 0; state < 8; state++) begin
      window_count[state] = 0;
      run_count[state] = 0;
    end
    for (int group = 0; group < 6; group++)
      for (int men = 0; men < 2; men++) begin
        window_rise[group][men] = 0;
        window_fall[group][men] = 0;
        run_rise[group][men] = 0;
        run_fall[group][men] = 0;
      end
  end

  // Sampled at the falling edge, so the counts never race the registers that
  // drive the pins; the access itself happens at the next rising edge.
  always @(negedge clk) begin
    edge_ns = $realtime + half_ns;
    run_count[{enable, write, read}]++;
    if (edge_ns > from_ns && edge_ns <= to_ns)
      window_count[{enable, write, read}]++;

    now[0] = 64'(address);
    now[1] = write_data;
    now[2] = write_mask;
    now[3] = 64'(enable);
    now[4] = 64'(write);
    now[5] = 64'(read);
    // Pins still unknown before reset are not counted
    if (!$isunknown({address, write_data, write_mask, enable, write, read})) begin
      if (started)
        for (int group = 0; group < 6; group++) begin
          rises = $countones(now[group] & ~last[group]);
          falls = $countones(~now[group] & last[group]);
          run_rise[group][enable] += rises;
          run_fall[group][enable] += falls;
          if (edge_ns > from_ns && edge_ns <= to_ns) begin
            window_rise[group][enable] += rises;
            window_fall[group][enable] += falls;
          end
        end
      last = now;
      started = 1'b1;
    end
  end

endmodule

module psi_power_window_tb;

  psi_tb bench ();

  real    from_ns;
  real    to_ns;
  real    half_ns;
  real    edge_ns;
  string  text;
  int     row;
  int     words;
  int     lines;
  longint window_cycles;
  longint run_cycles;

  initial begin
    from_ns = 0.0;
    to_ns = 1.0e12;
    if ($value$plusargs("window_from_ns=%s", text))
      from_ns = text.atoreal();
    if ($value$plusargs("window_to_ns=%s", text))
      to_ns = text.atoreal();
    half_ns = 8.7 / 2.0;
    if ($value$plusargs("period_ns=%s", text))
      half_ns = text.atoreal() / 2.0;
    row = 0;
    words = 0;
    lines = 0;
    window_cycles = 0;
    run_cycles = 0;
  end

  // Line starts and row boundaries, at the rising edge that takes them
  always @(negedge bench.clk) begin
    edge_ns = $realtime + half_ns;
    run_cycles++;
    if (edge_ns > from_ns && edge_ns <= to_ns)
      window_cycles++;
    if (bench.rst_n && bench.pix_valid && bench.pix_first) begin
      $display("LINE %0d start %0.3f ns", lines, edge_ns);
      lines++;
    end
    if (bench.rst_n && bench.res_valid && bench.res_ready) begin
      if (words == 0)
        $display("ROW %0d first %0.3f ns", row, edge_ns);
      words++;
      if (bench.res_last) begin
        $display("ROW %0d last %0.3f ns, %0d words", row, edge_ns, words);
        row++;
        words = 0;
      end
    end
  end

  psi_power_sram_count count_sram0 (.clk(bench.clk), .enable(bench.dut.u_linebuf.u_sram0.enable),
    .write(bench.dut.u_linebuf.u_sram0.write), .read(bench.dut.u_linebuf.u_sram0.read),
    .address(bench.dut.u_linebuf.u_sram0.address), .write_data(bench.dut.u_linebuf.u_sram0.write_data),
    .write_mask(bench.dut.u_linebuf.u_sram0.write_mask),
    .from_ns(from_ns), .to_ns(to_ns), .half_ns(half_ns));
  psi_power_sram_count count_sram1 (.clk(bench.clk), .enable(bench.dut.u_linebuf.u_sram1.enable),
    .write(bench.dut.u_linebuf.u_sram1.write), .read(bench.dut.u_linebuf.u_sram1.read),
    .address(bench.dut.u_linebuf.u_sram1.address), .write_data(bench.dut.u_linebuf.u_sram1.write_data),
    .write_mask(bench.dut.u_linebuf.u_sram1.write_mask),
    .from_ns(from_ns), .to_ns(to_ns), .half_ns(half_ns));
  psi_power_sram_count count_sram2 (.clk(bench.clk), .enable(bench.dut.u_linebuf.u_sram2.enable),
    .write(bench.dut.u_linebuf.u_sram2.write), .read(bench.dut.u_linebuf.u_sram2.read),
    .address(bench.dut.u_linebuf.u_sram2.address), .write_data(bench.dut.u_linebuf.u_sram2.write_data),
    .write_mask(bench.dut.u_linebuf.u_sram2.write_mask),
    .from_ns(from_ns), .to_ns(to_ns), .half_ns(half_ns));
  psi_power_sram_count count_sram3 (.clk(bench.clk), .enable(bench.dut.u_linebuf.u_sram3.enable),
    .write(bench.dut.u_linebuf.u_sram3.write), .read(bench.dut.u_linebuf.u_sram3.read),
    .address(bench.dut.u_linebuf.u_sram3.address), .write_data(bench.dut.u_linebuf.u_sram3.write_data),
    .write_mask(bench.dut.u_linebuf.u_sram3.write_mask),
    .from_ns(from_ns), .to_ns(to_ns), .half_ns(half_ns));
  psi_power_sram_count count_sram4 (.clk(bench.clk), .enable(bench.dut.u_linebuf.u_sram4.enable),
    .write(bench.dut.u_linebuf.u_sram4.write), .read(bench.dut.u_linebuf.u_sram4.read),
    .address(bench.dut.u_linebuf.u_sram4.address), .write_data(bench.dut.u_linebuf.u_sram4.write_data),
    .write_mask(bench.dut.u_linebuf.u_sram4.write_mask),
    .from_ns(from_ns), .to_ns(to_ns), .half_ns(half_ns));
  psi_power_sram_count count_sram5 (.clk(bench.clk), .enable(bench.dut.u_linebuf.u_sram5.enable),
    .write(bench.dut.u_linebuf.u_sram5.write), .read(bench.dut.u_linebuf.u_sram5.read),
    .address(bench.dut.u_linebuf.u_sram5.address), .write_data(bench.dut.u_linebuf.u_sram5.write_data),
    .write_mask(bench.dut.u_linebuf.u_sram5.write_mask),
    .from_ns(from_ns), .to_ns(to_ns), .half_ns(half_ns));
  psi_power_sram_count count_previous_row (.clk(bench.clk),
    .enable(bench.dut.u_integrator.u_previous_row.enable),
    .write(bench.dut.u_integrator.u_previous_row.write),
    .read(bench.dut.u_integrator.u_previous_row.read),
    .address(bench.dut.u_integrator.u_previous_row.address), .write_data(bench.dut.u_integrator.u_previous_row.write_data),
    .write_mask(bench.dut.u_integrator.u_previous_row.write_mask),
    .from_ns(from_ns), .to_ns(to_ns), .half_ns(half_ns));

  // The bench ends the run with $finish
  task automatic report(input string name, input longint window_count [8], input longint run_count [8],
                        input longint window_rise [6][2], input longint window_fall [6][2],
                        input longint run_rise [6][2], input longint run_fall [6][2]);
    string pins [6] = '{"A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN"};

    for (int state = 0; state < 8; state++)
      $display("SRAM %s men %0d wen %0d ren %0d window %0d run %0d", name, state[2], state[1], state[0],
               window_count[state], run_count[state]);
    for (int group = 0; group < 6; group++)
      for (int men = 0; men < 2; men++)
        $display("PIN %s %s men %0d rise window %0d run %0d fall window %0d run %0d", name, pins[group], men,
                 window_rise[group][men], run_rise[group][men], window_fall[group][men], run_fall[group][men]);
  endtask

  final begin
    $display("WINDOW from %0.3f to %0.3f ns, %0d cycles of %0d, period %0.3f ns", from_ns, to_ns,
             window_cycles, run_cycles, 2.0 * half_ns);
    report("u_linebuf.u_sram0.u_macro", count_sram0.window_count, count_sram0.run_count, count_sram0.window_rise,
           count_sram0.window_fall, count_sram0.run_rise, count_sram0.run_fall);
    report("u_linebuf.u_sram1.u_macro", count_sram1.window_count, count_sram1.run_count, count_sram1.window_rise,
           count_sram1.window_fall, count_sram1.run_rise, count_sram1.run_fall);
    report("u_linebuf.u_sram2.u_macro", count_sram2.window_count, count_sram2.run_count, count_sram2.window_rise,
           count_sram2.window_fall, count_sram2.run_rise, count_sram2.run_fall);
    report("u_linebuf.u_sram3.u_macro", count_sram3.window_count, count_sram3.run_count, count_sram3.window_rise,
           count_sram3.window_fall, count_sram3.run_rise, count_sram3.run_fall);
    report("u_linebuf.u_sram4.u_macro", count_sram4.window_count, count_sram4.run_count, count_sram4.window_rise,
           count_sram4.window_fall, count_sram4.run_rise, count_sram4.run_fall);
    report("u_linebuf.u_sram5.u_macro", count_sram5.window_count, count_sram5.run_count, count_sram5.window_rise,
           count_sram5.window_fall, count_sram5.run_rise, count_sram5.run_fall);
    report("u_integrator.u_previous_row.u_macro", count_previous_row.window_count, count_previous_row.run_count, count_previous_row.window_rise,
           count_previous_row.window_fall, count_previous_row.run_rise, count_previous_row.run_fall);
  end

endmodule
