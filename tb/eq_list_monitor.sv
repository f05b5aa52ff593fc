module eq_list_monitor (
  input logic             clk,
  input logic             reset_n,
  input logic             header_write,
  input logic             list_copy,
  input logic             fill_bank,
  input logic             compute_bank,
  input logic             phase_setup,
  input logic             phase_gram,
  input logic             cholesky_start,
  input logic             staging_valid,
  input logic [3:0]       staging_count,
  input logic [15:0]      staging_s2,
  input logic [7:0][50:0] staging_path,
  input logic [3:0]       list_count,
  input logic [15:0]      list_s2,
  input logic [7:0][31:0] list_gain,
  input logic [7:0][15:0] list_step,
  input logic [7:0][2:0]  list_delay
);

  longint cycle = 0;
  int     copies = 0;
  int     checked = 0;
  int     mismatches = 0;
  int     overlapping_copies = 0;
  longint first_three = -1;
  longint three_cycles = 0;
  longint three_run = 0;
  longint three_longest = 0;

  // a bank's list is needed from its first sample to the end of its Gram step, and the staging
  // list from a header to the next binding
  logic [1:0] needed = '0;
  logic       staged = 1'b0;
  logic [1:0][3:0]   expect_count;
  logic [1:0][15:0]  expect_s2;
  logic [1:0][7:0][50:0] expect_path;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset_n) begin
      needed = '0;
      staged = 1'b0;
      three_run = 0;
    end else begin
      // binding check while the setup and the taps read the list
      if ((phase_setup || phase_gram) && needed[compute_bank]) begin
        checked++;
        if (list_count !== expect_count[compute_bank] || list_s2 !== expect_s2[compute_bank]) begin
          mismatches++;
          if (mismatches <= 5) $error("%m: cycle %0d, bank %0d reads count %0d s2 %h, bound %0d %h", cycle,
                                      compute_bank, list_count, list_s2, expect_count[compute_bank], expect_s2[compute_bank]);
        end
        for (int p = 0; p < 8; p++) begin
          if (list_gain[p] !== expect_path[compute_bank][p][31:0] || list_step[p] !== expect_path[compute_bank][p][47:32]
              || list_delay[p] !== expect_path[compute_bank][p][50:48]) begin
            mismatches++;
            if (mismatches <= 5) $error("%m: cycle %0d, bank %0d reads path %0d unlike its bound list", cycle, compute_bank, p);
          end
        end
      end

      // three lists needed at once
      if ((&needed) && staged) begin
        if (first_three < 0) first_three = cycle;
        three_cycles++;
        three_run++;
        if (three_run > three_longest) three_longest = three_run;
      end else begin
        three_run = 0;
      end

      if (header_write) staged = 1'b1;
      if (cholesky_start) needed[compute_bank] = 1'b0;

      if (list_copy) begin
        copies++;
        if (needed[!fill_bank]) overlapping_copies++;
        staged = 1'b0;
        needed[fill_bank] = 1'b1;
        expect_count[fill_bank] = staging_valid ? staging_count : 4'd0;
        expect_s2[fill_bank] = staging_valid ? staging_s2 : 16'hffff;
        expect_path[fill_bank] = staging_path;
      end
    end
  end

  final begin
    $display("LISTS %m: %0d lists bound, %0d cycles of setup and Gram checked, %0d reads unlike the bound list",
             copies, checked, mismatches);
    $display("OVERLAP %m: %0d lists bound while the other bank's was needed, three lists needed for %0d cycles from cycle %0d, longest %0d",
             overlapping_copies, three_cycles, first_three, three_longest);
    if (copies == 0 || checked == 0) $error("%m: no list was bound and read");
  end

endmodule

bind eq_partition eq_list_monitor u_list_monitor (
  .clk            (clk),
  .reset_n        (reset_n),
  .header_write   (header_write),
  .list_copy      (list_copy),
  .fill_bank      (fill_bank),
  .compute_bank   (compute_bank),
  .phase_setup    (phase_setup),
  .phase_gram     (phase_gram),
  .cholesky_start (cholesky_start),
  .staging_valid  (staging_valid),
  .staging_count  (staging_count),
  .staging_s2     (staging_s2),
  .staging_path   (staging_path),
  .list_count     (list_count),
  .list_s2        (list_s2),
  .list_gain      (list_gain),
  .list_step      (list_step),
  .list_delay     (list_delay)
);
