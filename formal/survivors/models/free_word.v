// A word that takes any value in every cycle.
module free_word (
  output [63:0] value
);

  assign value = $anyseq;

endmodule
