// =============================================================================
// oqm_tag_hash.v  flow tag hash to bank and set
// =============================================================================

module oqm_tag_hash (
  input  wire [31:0] tag,
  output wire [1:0]  bank,
  output wire [7:0]  set
);

  wire [9:0] hash;

  assign hash = tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {8'd0, tag[31:30]};
  assign bank = hash[1:0];
  assign set  = hash[9:2];

endmodule
