// Analog pad without a digital function, for simulation of the netlist.
module sg13g2_IOPadAnalog (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss,
  inout pad,
  inout padres
);
endmodule
