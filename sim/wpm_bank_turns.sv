module wpm_bank_turns;

  // a second top for the case bank_turns_one_bank, which keeps the write head and the oldest ready
  // pull in bank 0, so they conflict in every cycle and must take turns at the ports

  parameter int STREAM_INDEX = 80;
  parameter int ROUNDS = 2;
  parameter int DELAY = 4;
  parameter int WINDOW = 16;

  // the ports run ahead of the bank by the skid buffer's two lines and the five credited beats
  localparam int SLACK = 2 + 5;

  int    round = 0;
  int    countdown = -1;
  string lines_seen;
  string beats_seen;

  // ports as the testbench samples them
  always @(wpm_tb.tick_done) begin
    bit line;
    bit beat;
    line = wpm_tb.wr_valid && wpm_tb.wr_ready === 1'b1;
    beat = wpm_tb.judge && wpm_tb.d2h_valid === 1'b1 && wpm_tb.d2h_ready;
    if (countdown >= 0) begin
      if (countdown < WINDOW) begin
        lines_seen = {lines_seen, line ? "W" : "."};
        beats_seen = {beats_seen, beat ? "B" : "."};
      end
      countdown--;
      if (countdown < 0)
        judge_round();
    end else if (line && wpm_tb.wr_index == 9'(STREAM_INDEX)) begin
      countdown = DELAY + WINDOW - 1;
      lines_seen = "";
      beats_seen = "";
    end
  end

  // more transfers than the bank gives means the case made no conflict
  function automatic void judge_round();
    bit starved = 0;
    int transfers = 0;
    string verdict = "pass";
    for (int k = 0; k < WINDOW; k++) begin
      transfers += (lines_seen[k] == "W") + (beats_seen[k] == "B");
      if (k > 0 && ((lines_seen[k - 1] == "." && lines_seen[k] == ".") || (beats_seen[k - 1] == "." && beats_seen[k] == ".")))
        starved = 1;
    end
    if (transfers > WINDOW + SLACK)
      verdict = $sformatf("FAIL, %0d transfers in %0d cycles, more than one bank gives, so the sides did not conflict", transfers, WINDOW);
    else if (starved)
      verdict = "FAIL, one side went two cycles in a row without a transfer";
    $display("bank turns: round %0d, lines %s, beats %s: %s", round, lines_seen, beats_seen, verdict);
    if (verdict != "pass")
      $error("bank turns: round %0d: %s", round, verdict);
    round++;
  endfunction

  final begin
    $display("bank turns: %0d of %0d rounds judged", round, ROUNDS);
  end

endmodule
