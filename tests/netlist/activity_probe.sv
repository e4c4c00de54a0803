// Toggle counts and high times of the final netlist's nets in a run of the bench.
package activity_file;
  int descriptor;
endpackage

// A value counts once time has moved on, so that the steps of a zero-delay netlist within
// one instant make no transition.
module activity_word #(
  parameter int BASE  = 0,
  parameter int WIDTH = 64
) (
  input wire [WIDTH-1:0] bits
);
  timeunit 1ps;
  timeprecision 1ps;

  bit [WIDTH-1:0]  settled;
  bit [WIDTH-1:0]  latest;
  bit              started = 1'b0;
  longint unsigned latest_time;
  longint unsigned toggles [WIDTH];
  longint unsigned high_time [WIDTH];
  longint unsigned since [WIDTH];

  function automatic void settle();
    bit [WIDTH-1:0] changed;
    changed = settled ^ latest;
    if (changed != '0)
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        if (changed[bit_index]) begin
          toggles[bit_index]++;
          if (settled[bit_index])
            high_time[bit_index] += latest_time - since[bit_index];
          since[bit_index] = latest_time;
        end
    settled = latest;
  endfunction

  always @(bits) begin
    if (!started) begin
      settled = bits;
      started = 1'b1;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        since[bit_index] = $time;
    end else if ($time != latest_time) begin
      settle();
    end
    latest = bits;
    latest_time = $time;
  end

  final begin
    settle();
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      $fdisplay(activity_file::descriptor, "%0d %0d %0d", BASE + bit_index, toggles[bit_index],
                high_time[bit_index] + (settled[bit_index] ? $time - since[bit_index] : 0));
  end

endmodule

module activity_writer;
  timeunit 1ps;
  timeprecision 1ps;

  string file_name;

  initial begin
    if (!$value$plusargs("activity=%s", file_name)) begin
      $display("BENCH FAIL no count file given (+activity=FILE)");
      $fatal(1);
    end
    activity_file::descriptor = $fopen(file_name, "w");
    if (activity_file::descriptor == 0) begin
      $display("BENCH FAIL cannot write %s", file_name);
      $fatal(1);
    end
  end

  final $fdisplay(activity_file::descriptor, "duration %0d", $time);

endmodule

bind oeq activity_writer u_activity_writer ();
