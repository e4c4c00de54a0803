// Two-clock FIFO of 64 words with Gray-coded pointers.
module cdc_fifo (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  output logic        full,
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read_enable,
  output logic [63:0] read_data,
  output logic        empty
);

  logic       write_accept;
  logic [6:0] write_binary;
  logic [6:0] write_binary_next;
  logic [6:0] write_gray;
  logic [6:0] write_gray_next;
  logic [6:0] read_gray_synced;

  logic       read_accept;
  logic [6:0] read_binary;
  logic [6:0] read_binary_next;
  logic [6:0] read_gray;
  logic [6:0] read_gray_next;
  logic [6:0] write_gray_synced;

  // WRITE POINTER
  // A write while full is dropped here, and the writer sees full in the same cycle.
  // Writes are also blocked during write_reset so that a read side still draining old words keeps them intact.
  assign write_accept      = write_enable & ~full & ~write_reset;
  assign write_binary_next = write_binary + {6'd0, write_accept};
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
      full         <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      full         <= write_gray_next == {~read_gray_synced[6:5], read_gray_synced[4:0]};
    end
  end

  synchronizer #(.WIDTH(7)) u_read_pointer_sync (
    .clk      (write_clk),
    .reset    (write_reset),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // READ POINTER
  assign read_accept      = read_enable & ~empty;
  assign read_binary_next = read_binary + {6'd0, read_accept};
  assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
      empty       <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
      empty       <= read_gray_next == write_gray_synced;
    end
  end

  synchronizer #(.WIDTH(7)) u_write_pointer_sync (
    .clk      (read_clk),
    .reset    (read_reset),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // STORAGE
  regfile_64x64 u_storage (
    .write_clk     (write_clk),
    .write_enable  (write_accept),
    .write_address (write_binary[5:0]),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (read_accept),
    .read_address  (read_binary[5:0]),
    .read_data     (read_data)
  );

endmodule
