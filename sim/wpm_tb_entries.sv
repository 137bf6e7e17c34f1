module wpm_tb_entries;

  parameter int ENTRIES = 512;

  // A command line reaches only the parameters of tops, and the testbench gives its design none,
  // so this second top sets the tracker size from outside.
  defparam wpm_tb.dut.ENTRIES = ENTRIES;

endmodule
