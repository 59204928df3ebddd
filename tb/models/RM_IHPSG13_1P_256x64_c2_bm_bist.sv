// Behavioural 256x64 single-port SRAM with BIST port

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [256];
  logic [63:0] read_data;

  // stuck bits, placed by +stuck=PART_OF_INSTANCE_NAME and +stuck2=PART_OF_INSTANCE_NAME
  bit stuck [2] = '{0, 0};
  int stuck_address [2] = '{0, 0};
  int stuck_bit [2] = '{0, 0};
  int stuck_value [2] = '{0, 0};

  // Each dot-separated part of the name must appear in the path, in order,
  // because a netlist may join or prefix the names of flattened levels.
  function automatic bit contains_in_order(string text, string part);
    int start = 0;
    string piece = "";
    for (int i = 0; i <= part.len(); i++) begin
      if (i == part.len() || part[i] == ".") begin
        bit found = 0;
        for (int j = start; j + piece.len() <= text.len() && !found; j++) begin
          if (text.substr(j, j + piece.len() - 1) == piece) begin
            found = 1;
            start = j + piece.len();
          end
        end
        if (!found || piece.len() == 0) return 0;
        piece = "";
      end else begin
        piece = {piece, part[i]};
      end
    end
    return 1;
  endfunction

  initial begin
    string part;
    int address;
    int bit_index;
    int value;

    // first fault
    if ($value$plusargs("stuck=%s", part) && contains_in_order($sformatf("%m"), part)) begin
      address = 0;
      bit_index = 0;
      value = 0;
      void'($value$plusargs("stuck_addr=%d", address));
      void'($value$plusargs("stuck_bit=%d", bit_index));
      void'($value$plusargs("stuck_value=%d", value));
      stuck[0] = 1;
      stuck_address[0] = address;
      stuck_bit[0] = bit_index;
      stuck_value[0] = value;
      $display("SRAM %m: bit %0d of word %0d stuck at %0d", bit_index, address, value);
    end

    // second fault
    if ($value$plusargs("stuck2=%s", part) && contains_in_order($sformatf("%m"), part)) begin
      address = 0;
      bit_index = 0;
      value = 0;
      void'($value$plusargs("stuck2_addr=%d", address));
      void'($value$plusargs("stuck2_bit=%d", bit_index));
      void'($value$plusargs("stuck2_value=%d", value));
      stuck[1] = 1;
      stuck_address[1] = address;
      stuck_bit[1] = bit_index;
      stuck_value[1] = value;
      $display("SRAM %m: bit %0d of word %0d stuck at %0d", bit_index, address, value);
    end
  end

  // select the BIST port set
  wire              clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire              enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire              write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire              read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]        address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0]       din     = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0]       mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  function automatic logic [63:0] faulty(logic [63:0] word, int index);
    for (int n = 0; n < 2; n++) begin
      if (stuck[n] && index == stuck_address[n]) word[stuck_bit[n]] = stuck_value[n][0];
    end
    return word;
  endfunction

  // write, read and write-through, read data registered on the clock
  always @(posedge clock) begin
    if (enable && write) begin
      logic [63:0] next;
      next = faulty((memory[address] & ~mask) | (din & mask), int'(address));
      memory[address] <= next;
      if (read) read_data <= next;
    end else if (enable && read) begin
      read_data <= faulty(memory[address], int'(address));
    end
  end

  assign A_DOUT = read_data;

endmodule
