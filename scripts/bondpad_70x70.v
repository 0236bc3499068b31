// Bond pad of the kit, which has no simulation model of it. The layout's SDF
// gives the wire from the chip's pin to its one pin, and the simulator
// annotates a wire only at a cell with a specify block.
`celldefine
module bondpad_70x70 (pad);
  input pad;

  specify
  endspecify
endmodule
`endcelldefine
