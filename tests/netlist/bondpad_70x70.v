// Bond pad of the pad ring, which has no logic.
module bondpad_70x70 (
  inout pad
);
endmodule
