// ----------------------------------------------------------------
// cbf_sram_reads.sv  SRAM access counts of a top-level run
// ----------------------------------------------------------------
module cbf_sram_reads #(
  parameter string NAME  = "sram",
  parameter int    PORTS = 2
) (
  input logic             clk,
  input logic             rst,
  input logic [PORTS-1:0] enable,
  input logic [PORTS-1:0] write_enable
);

  longint reads;
  longint writes;
  longint cycles;

  initial begin
    reads  = 0;
    writes = 0;
    cycles = 0;
  end

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      cycles++;
      for (int port = 0; port < PORTS; port++) begin
        if (enable[port] === 1'b1 && write_enable[port] === 1'b1) begin
          writes++;
        end else if (enable[port] === 1'b1) begin
          reads++;
        end
      end
    end
  end

  final begin
    $display("sram_reads: %s reads %0d, writes %0d, in %0d cycles out of reset", NAME, reads, writes, cycles);
  end

endmodule

// Gram ring pairs and tile banks
bind cbf_gram_buffer cbf_sram_reads #(.NAME("gram"), .PORTS(2)) u_sram_reads (
  .clk          (clk),
  .rst          (rst),
  .enable       (pair_enable),
  .write_enable (pair_write)
);

bind cbf_tile_buffer cbf_sram_reads #(.NAME("tile"), .PORTS(2)) u_sram_reads (
  .clk          (clk),
  .rst          (rst),
  .enable       (bank_enable),
  .write_enable (bank_write)
);
