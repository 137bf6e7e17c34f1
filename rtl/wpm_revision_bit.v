module wpm_revision_bit #(
  parameter VALUE = 1'b0
) (
  output wire value
);

  assign value = VALUE;

endmodule
