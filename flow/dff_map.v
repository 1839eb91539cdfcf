// =============================================================================
// dff_map.v    Flop mapping with the inverter on the D side
// =============================================================================

// DFFHQNx1 has only QN. The flop stores the inverted D, so QN is the true
// output and a port or a neighbour link leaves straight from the flop. The
// inverter moves into the logic ahead of D, where synthesis absorbs it.
module \$_DFF_P_ (input D, input C, output Q);
  wire inverted;
  \$_NOT_ inverter (.A(D), .Y(inverted));
  `FLOP_CELL _TECHMAP_REPLACE_ (.D(inverted), .CLK(C), .QN(Q));
endmodule
