// Macro model fakeram_256x128

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  integer word;

  // Write replaces the word, read returns the old word at the same edge
  // An unknown ce_in, we_in or addr_in while ce_in may be 1 corrupts the whole array, as the
  // kit's model does. rd_out holds while ce_in is 0.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ((^{ce_in, we_in, addr_in}) === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {128{1'bx}};
        rd_out <= {128{1'bx}};
      end
      else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
