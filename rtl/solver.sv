// Cholesky factorization and forward and back substitution in place on one solve RAM.
module solver (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        abort,
  output logic        done,
  input  logic        band,
  input  logic [1:0]  band_enable,
  input  logic [31:0] threshold,
  output logic        fail,
  output logic [1:0]  solve_ce,
  output logic        solve_we,
  output logic [7:0]  solve_addr,
  output logic [63:0] solve_wdata,
  input  logic [63:0] solve_rdata0,
  input  logic [63:0] solve_rdata1
);

  // ===================================================================
  // TYPES AND CONSTANTS
  // ===================================================================

  localparam int PORT_DEPTH = 14;      // RAM accesses planned up to 13 cycles ahead
  localparam int OP_DEPTH = 10;        // operand loads planned up to 9 cycles ahead
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_HALF = 32'h3F00_0000;
  localparam logic [31:0] FP_ONE_HALF = 32'h3FC0_0000;
  localparam logic [7:0] Y_BASE = 8'd210;
  localparam logic [7:0] X_BASE = 8'd230;

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_SCALE,                        // word times r(k), two independent FMAs
    KIND_DIAGONAL,                     // diagonal update, real part only
    KIND_UPDATE,                       // off-diagonal update of the factorization
    KIND_FORWARD,                      // forward substitution update
    KIND_BACKWARD,                     // back substitution update
    KIND_LOAD_R                        // r(k) from the diagonal into r_value
  } kind_t;

  typedef enum logic [1:0] {
    DEST_NONE,
    DEST_STAGE_A,
    DEST_STAGE_B,
    DEST_R
  } dest_t;

  typedef struct packed {
    logic       valid;
    logic       write;
    logic       zero_imag;
    dest_t      dest;
    logic       slot;
    logic       own_write;             // read of an element that this task writes back
    logic [7:0] addr;
  } access_t;

  typedef enum logic [3:0] {
    A_STAGE_A_RE,
    A_STAGE_A_IM,
    A_STAGE_B_RE,
    A_STAGE_B_IM,
    A_HOLD_RE,
    A_HOLD_IM_LATE,
    A_READ_RE,
    A_R,
    A_THRESHOLD,
    A_Y,
    A_H,
    A_RESULT
  } a_source_t;

  typedef enum logic [2:0] {
    B_STAGE_B_RE,
    B_STAGE_B_IM,
    B_R,
    B_ONE,
    B_HALF,
    B_Y,
    B_RESULT
  } b_source_t;

  typedef enum logic [1:0] {
    C_ZERO,
    C_READ_RE,
    C_HOLD_IM,
    C_ONE_HALF
  } c_source_t;

  typedef struct packed {
    logic      valid;
    a_source_t a_source;
    logic      a_negate;
    b_source_t b_source;
    c_source_t c_source;
    logic      chain;
    logic      slot;
  } operation_t;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_TRACE,
    PHASE_PIVOT,
    PHASE_COLUMN,                      // L(i,k) = A(i,k) r(k)
    PHASE_UPDATE,                      // trailing submatrix update of step k
    PHASE_FORWARD,
    PHASE_BACKWARD,
    PHASE_DRAIN_PIVOT,
    PHASE_DRAIN_DONE
  } phase_t;

  function automatic access_t read_access(input logic [7:0] addr, input dest_t dest, input logic slot,
                                          input logic own_write);
    access_t entry;
    entry = '0;
    entry.valid = 1'b1;
    entry.dest = dest;
    entry.slot = slot;
    entry.own_write = own_write;
    entry.addr = addr;
    return entry;
  endfunction

  function automatic access_t write_access(input logic [7:0] addr, input logic zero_imag);
    access_t entry;
    entry = '0;
    entry.valid = 1'b1;
    entry.write = 1'b1;
    entry.zero_imag = zero_imag;
    entry.addr = addr;
    return entry;
  endfunction

  function automatic operation_t operation(input a_source_t a_source, input logic a_negate,
                                           input b_source_t b_source, input c_source_t c_source,
                                           input logic chain, input logic slot);
    operation_t entry;
    entry.valid = 1'b1;
    entry.a_source = a_source;
    entry.a_negate = a_negate;
    entry.b_source = b_source;
    entry.c_source = c_source;
    entry.chain = chain;
    entry.slot = slot;
    return entry;
  endfunction

  // ===================================================================
  // STATE
  // ===================================================================

  phase_t      phase;
  logic        band_select;
  logic        other_enabled;
  logic [4:0]  k_index, j_index, i_index;
  logic [7:0]  entry_kk, entry_ik, entry_ij, entry_jk, entry_jj, entry_ki;
  logic [7:0]  entry_yk, entry_yi, entry_xk;
  logic [1:0]  step;                   // substitution: load r, scale, updates
  logic        diagonal_next;          // update phase: next task is the diagonal
  logic [6:0]  sequence_count;
  logic [4:0]  trace_index;
  logic [1:0]  trace_sub;
  logic [7:0]  trace_addr;

  access_t     port_queue [PORT_DEPTH];
  operation_t  op_queue [OP_DEPTH];
  logic [2:0]  slot_busy [2];
  logic        last_issue_scale;

  logic [63:0] read_data;              // SRAM read data, one cycle later
  logic [31:0] imag_late;              // imaginary part, two cycles later
  logic [63:0] stage_a [2];
  logic [63:0] stage_b [2];
  dest_t       read_dest;
  logic        read_slot;
  logic [31:0] r_value;                // pivot d, then r(k)
  logic [31:0] y_value;
  logic [31:0] h_value;
  logic [31:0] limit;
  logic        pivot_bad;

  logic [31:0] op_a, op_b, op_c;
  logic        op_chain, op_valid;
  logic [31:0] fma_result, previous_result;
  logic        fma_valid;

  logic port_queue_empty;
  always_comb begin
    port_queue_empty = 1'b1;
    for (int d = 0; d < PORT_DEPTH; d++)
      port_queue_empty = port_queue_empty & ~port_queue[d].valid;
  end

  logic [63:0] rdata;
  assign rdata = band_select ? solve_rdata1 : solve_rdata0;

  // ===================================================================
  // TASK GENERATOR
  // ===================================================================

  kind_t      task_kind;
  logic [7:0] first_addr;              // RAM cycle 1: b operand or source
  logic [7:0] second_addr;             // RAM cycle 2: a operand
  logic [7:0] target_addr;             // element read and written back
  logic [7:0] dest_addr;               // write address of a scale task

  always_comb begin
    task_kind = KIND_NONE;
    first_addr = '0;
    second_addr = '0;
    target_addr = '0;
    dest_addr = '0;
    case (phase)
      PHASE_COLUMN: begin
        task_kind = KIND_SCALE;
        first_addr = entry_ik;
        dest_addr = entry_ik;
      end
      PHASE_UPDATE: begin
        first_addr = entry_jk;
        if (diagonal_next) begin
          task_kind = KIND_DIAGONAL;
          target_addr = entry_jj;
        end else begin
          task_kind = KIND_UPDATE;
          second_addr = entry_ik;
          target_addr = entry_ij;
        end
      end
      PHASE_FORWARD, PHASE_BACKWARD: begin
        case (step)
          2'd0: begin
            task_kind = KIND_LOAD_R;
            first_addr = entry_kk;
          end
          2'd1: begin
            task_kind = KIND_SCALE;
            first_addr = entry_yk;
            dest_addr = (phase == PHASE_FORWARD) ? entry_yk : entry_xk;
          end
          default: begin
            if (phase == PHASE_FORWARD) begin
              task_kind = KIND_FORWARD;
              first_addr = entry_yk;
              second_addr = entry_ik;
            end else begin
              task_kind = KIND_BACKWARD;
              first_addr = entry_xk;
              second_addr = entry_ki;
            end
            target_addr = entry_yi;
          end
        endcase
      end
      default: ;
    endcase
  end

  // ===================================================================
  // ISSUE CHECK
  // ===================================================================

  logic task_elementwise;              // update, forward or backward
  assign task_elementwise = (task_kind == KIND_UPDATE) | (task_kind == KIND_FORWARD)
                          | (task_kind == KIND_BACKWARD);

  // Resource conflicts with tasks already planned
  logic port_free, op_free, slot_free, r_free;
  logic free_slot;

  always_comb begin
    port_free = 1'b1;
    op_free = 1'b1;
    case (task_kind)
      KIND_UPDATE, KIND_FORWARD, KIND_BACKWARD: begin
        port_free = ~port_queue[1].valid & ~port_queue[2].valid & ~port_queue[4].valid
                  & ~port_queue[13].valid;
        op_free = ~op_queue[5].valid & ~op_queue[6].valid & ~op_queue[8].valid & ~op_queue[9].valid;
      end
      KIND_DIAGONAL: begin
        port_free = ~port_queue[1].valid & ~port_queue[3].valid & ~port_queue[12].valid;
        op_free = ~op_queue[4].valid & ~op_queue[7].valid;
      end
      KIND_SCALE: begin
        port_free = ~port_queue[1].valid & ~port_queue[8].valid;
        op_free = ~op_queue[3].valid & ~op_queue[4].valid;
      end
      KIND_LOAD_R:
        port_free = ~port_queue[1].valid;
      default: ;
    endcase
  end

  assign free_slot = (slot_busy[0] != 3'd0);
  assign slot_free = (slot_busy[0] == 3'd0) | (slot_busy[1] == 3'd0);

  // A scale task issued in the cycle before still reads r_value
  assign r_free = ~last_issue_scale;

  // No read may be planned before a pending write of the same word lands
  logic [PORT_DEPTH-1:0] first_hit, second_hit, target_hit;
  logic                  read_after_write;

  always_comb begin
    for (int d = 0; d < PORT_DEPTH; d++) begin
      first_hit[d] = port_queue[d].write & (port_queue[d].addr == first_addr) & (d >= 2);
      second_hit[d] = port_queue[d].write & (port_queue[d].addr == second_addr) & (d >= 3);
      target_hit[d] = port_queue[d].write & (port_queue[d].addr == target_addr)
                    & ((d >= 5) | ((d == 4) & (task_kind == KIND_DIAGONAL)));
    end
    read_after_write = (first_hit != '0)
                     | (task_elementwise & (second_hit != '0))
                     | ((task_elementwise | (task_kind == KIND_DIAGONAL)) & (target_hit != '0));
  end

  logic issue;
  always_comb begin
    issue = (task_kind != KIND_NONE) & port_free & op_free & ~read_after_write;
    if (task_elementwise | (task_kind == KIND_DIAGONAL))
      issue = issue & slot_free;
    if (task_kind == KIND_LOAD_R)
      issue = issue & r_free;
  end

  // ===================================================================
  // SEQUENCES: TRACE AND LIMIT, PIVOT TEST AND RSQRT
  // ===================================================================

  access_t    sequence_access;         // RAM access of the next cycle
  operation_t sequence_operation;      // operand load at the end of this cycle
  logic [4:0] active_rows;
  logic       trace_finished;
  logic       pivot_active;

  assign active_rows = other_enabled ? 5'd20 : 5'd16;
  assign trace_finished = (trace_index == active_rows + 5'd2) & (trace_sub == 2'd1);
  assign pivot_active = ~k_index[4] | other_enabled;

  always_comb begin
    sequence_access = '0;
    sequence_operation = '0;
    if (phase == PHASE_TRACE) begin
      if (trace_sub == 2'd0 && trace_index < active_rows)
        sequence_access = read_access(trace_addr, DEST_NONE, 1'b0, 1'b0);
      if (trace_sub == 2'd2 && trace_index < active_rows)
        sequence_operation = operation(A_READ_RE, 1'b0, B_ONE, C_ZERO, trace_index != 5'd0, 1'b0);
      if (trace_sub == 2'd0 && trace_index == active_rows + 5'd1)
        sequence_operation = operation(A_THRESHOLD, 1'b0, B_RESULT, C_ZERO, 1'b0, 1'b0);
    end
    if (phase == PHASE_PIVOT) begin
      case (sequence_count)
        7'd0: sequence_access = read_access(entry_kk, DEST_R, 1'b0, 1'b0);
        7'd3: sequence_operation = operation(A_R, 1'b0, B_HALF, C_ZERO, 1'b0, 1'b0);
        7'd4: sequence_operation = operation(A_Y, 1'b0, B_Y, C_ZERO, 1'b0, 1'b0);
        7'd8, 7'd20, 7'd32:
          sequence_operation = operation(A_H, 1'b1, B_RESULT, C_ONE_HALF, 1'b0, 1'b0);
        7'd12, 7'd24, 7'd36:
          sequence_operation = operation(A_Y, 1'b0, B_RESULT, C_ZERO, 1'b0, 1'b0);
        7'd16, 7'd28:
          sequence_operation = operation(A_RESULT, 1'b0, B_RESULT, C_ZERO, 1'b0, 1'b0);
        7'd40: sequence_access = write_access(entry_kk, 1'b1);
        default: ;
      endcase
    end
  end

  // Pivot test: finite and above the limit, subnormals ordered as zero
  logic [31:0] pivot;
  logic        pivot_zero, limit_zero, pivot_finite, limit_nan;
  logic        magnitude_above, magnitude_below, pivot_above;

  assign pivot = r_value;
  assign pivot_zero = (pivot[30:23] == 8'd0);
  assign limit_zero = (limit[30:23] == 8'd0);
  assign pivot_finite = (pivot[30:23] != 8'hFF);
  assign limit_nan = (limit[30:23] == 8'hFF) & (limit[22:0] != 23'd0);
  assign magnitude_above = pivot[30:0] > limit[30:0];
  assign magnitude_below = pivot[30:0] < limit[30:0];

  always_comb begin
    if (pivot_zero)
      pivot_above = ~limit_zero & limit[31];
    else if (~pivot[31])
      pivot_above = limit_zero | limit[31] | magnitude_above;
    else
      pivot_above = ~limit_zero & limit[31] & magnitude_below;
  end

  logic [31:0] seed;
  rsqrt_seed u_rsqrt_seed (
    .value (r_value),
    .seed  (seed)
  );

  // ===================================================================
  // CONTROL
  // ===================================================================

  logic next_diagonal_last;
  assign next_diagonal_last = (j_index == 5'd19);

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset | abort) begin
      phase <= PHASE_IDLE;
      fail <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_TRACE;
            band_select <= band;
            other_enabled <= band_enable[~band];
            fail <= 1'b0;
            trace_index <= '0;
            trace_sub <= '0;
            trace_addr <= '0;
          end
        end

        PHASE_TRACE: begin
          trace_sub <= (trace_sub == 2'd2) ? 2'd0 : trace_sub + 2'd1;
          if (trace_sub == 2'd2)
            trace_index <= trace_index + 5'd1;
          if (trace_sub == 2'd0)
            trace_addr <= trace_addr + 8'(trace_index) + 8'd2;
          if (trace_finished) begin
            phase <= PHASE_PIVOT;
            sequence_count <= '0;
            k_index <= '0;
            entry_kk <= '0;
          end
        end

        PHASE_PIVOT: begin
          sequence_count <= sequence_count + 7'd1;
          if (sequence_count == 7'd4 && pivot_bad) begin
            phase <= PHASE_IDLE;
            done <= 1'b1;
            fail <= 1'b1;
          end
          if (sequence_count == 7'd40) begin
            i_index <= k_index + 5'd1;
            entry_ik <= entry_kk + 8'(k_index) + 8'd1;
            phase <= (k_index == 5'd19) ? PHASE_FORWARD : PHASE_COLUMN;
            if (k_index == 5'd19) begin
              k_index <= '0;
              entry_kk <= '0;
              entry_yk <= Y_BASE;
              step <= '0;
            end
          end
        end

        PHASE_COLUMN: begin
          if (issue) begin
            if (i_index == 5'd19) begin
              phase <= PHASE_UPDATE;
              j_index <= k_index + 5'd1;
              entry_jk <= entry_kk + 8'(k_index) + 8'd1;
              entry_jj <= entry_kk + 8'(k_index) + 8'd2;
              diagonal_next <= 1'b1;
            end else begin
              i_index <= i_index + 5'd1;
              entry_ik <= entry_ik + 8'(i_index) + 8'd1;
            end
          end
        end

        PHASE_UPDATE: begin
          if (issue) begin
            if (diagonal_next) begin
              if (next_diagonal_last) begin
                phase <= PHASE_DRAIN_PIVOT;
              end else begin
                diagonal_next <= 1'b0;
                i_index <= j_index + 5'd1;
                entry_ik <= entry_jk + 8'(j_index) + 8'd1;
                entry_ij <= entry_jj + 8'(j_index) + 8'd1;
              end
            end else if (i_index == 5'd19) begin
              diagonal_next <= 1'b1;
              j_index <= j_index + 5'd1;
              entry_jk <= entry_jk + 8'(j_index) + 8'd1;
              entry_jj <= entry_jj + 8'(j_index) + 8'd2;
            end else begin
              i_index <= i_index + 5'd1;
              entry_ik <= entry_ik + 8'(i_index) + 8'd1;
              entry_ij <= entry_ij + 8'(i_index) + 8'd1;
            end
          end
        end

        PHASE_DRAIN_PIVOT: begin
          if (port_queue_empty) begin
            phase <= PHASE_PIVOT;
            sequence_count <= '0;
            k_index <= k_index + 5'd1;
            entry_kk <= entry_kk + 8'(k_index) + 8'd2;
          end
        end

        PHASE_FORWARD: begin
          if (issue) begin
            case (step)
              2'd0: step <= 2'd1;
              2'd1: begin
                if (k_index == 5'd19) begin
                  phase <= PHASE_BACKWARD;
                  step <= 2'd0;
                  entry_xk <= X_BASE + 8'd19;
                end else begin
                  step <= 2'd2;
                  i_index <= k_index + 5'd1;
                  entry_ik <= entry_kk + 8'(k_index) + 8'd1;
                  entry_yi <= entry_yk + 8'd1;
                end
              end
              default: begin
                if (i_index == 5'd19) begin
                  step <= 2'd0;
                  k_index <= k_index + 5'd1;
                  entry_kk <= entry_kk + 8'(k_index) + 8'd2;
                  entry_yk <= entry_yk + 8'd1;
                end else begin
                  i_index <= i_index + 5'd1;
                  entry_ik <= entry_ik + 8'(i_index) + 8'd1;
                  entry_yi <= entry_yi + 8'd1;
                end
              end
            endcase
          end
        end

        PHASE_BACKWARD: begin
          if (issue) begin
            case (step)
              2'd0: step <= 2'd1;
              2'd1: begin
                if (k_index == 5'd0) begin
                  phase <= PHASE_DRAIN_DONE;
                end else begin
                  step <= 2'd2;
                  i_index <= k_index - 5'd1;
                  entry_ki <= entry_kk - 8'd1;
                  entry_yi <= entry_yk - 8'd1;
                end
              end
              default: begin
                if (i_index == 5'd0) begin
                  step <= 2'd0;
                  k_index <= k_index - 5'd1;
                  entry_kk <= entry_kk - 8'(k_index) - 8'd1;
                  entry_yk <= entry_yk - 8'd1;
                  entry_xk <= entry_xk - 8'd1;
                end else begin
                  i_index <= i_index - 5'd1;
                  entry_ki <= entry_ki - 8'd1;
                  entry_yi <= entry_yi - 8'd1;
                end
              end
            endcase
          end
        end

        PHASE_DRAIN_DONE: begin
          if (port_queue_empty) begin
            phase <= PHASE_IDLE;
            done <= 1'b1;
          end
        end

        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  // ===================================================================
  // PLANNED RAM ACCESSES AND OPERAND LOADS
  // ===================================================================

  // Operand selections of the four FMAs of an element update
  operation_t element_op [4];
  always_comb begin
    case (task_kind)
      KIND_FORWARD: begin
        element_op[0] = operation(A_STAGE_A_RE, 1'b1, B_STAGE_B_RE, C_READ_RE, 1'b0, free_slot);
        element_op[1] = operation(A_STAGE_A_RE, 1'b1, B_STAGE_B_IM, C_HOLD_IM, 1'b0, free_slot);
        element_op[2] = operation(A_STAGE_A_IM, 1'b0, B_STAGE_B_IM, C_ZERO, 1'b1, free_slot);
        element_op[3] = operation(A_STAGE_A_IM, 1'b1, B_STAGE_B_RE, C_ZERO, 1'b1, free_slot);
      end
      KIND_BACKWARD: begin
        element_op[0] = operation(A_STAGE_A_RE, 1'b1, B_STAGE_B_RE, C_READ_RE, 1'b0, free_slot);
        element_op[1] = operation(A_STAGE_A_RE, 1'b1, B_STAGE_B_IM, C_HOLD_IM, 1'b0, free_slot);
        element_op[2] = operation(A_STAGE_A_IM, 1'b1, B_STAGE_B_IM, C_ZERO, 1'b1, free_slot);
        element_op[3] = operation(A_STAGE_A_IM, 1'b0, B_STAGE_B_RE, C_ZERO, 1'b1, free_slot);
      end
      default: begin
        element_op[0] = operation(A_STAGE_A_RE, 1'b1, B_STAGE_B_RE, C_READ_RE, 1'b0, free_slot);
        element_op[1] = operation(A_STAGE_A_IM, 1'b1, B_STAGE_B_RE, C_HOLD_IM, 1'b0, free_slot);
        element_op[2] = operation(A_STAGE_A_IM, 1'b1, B_STAGE_B_IM, C_ZERO, 1'b1, free_slot);
        element_op[3] = operation(A_STAGE_A_RE, 1'b0, B_STAGE_B_IM, C_ZERO, 1'b1, free_slot);
      end
    endcase
  end

  // Queues shift by one each cycle. An access planned for offset o from the
  // issue cycle enters at o - 1; the issue check has made sure it is free.
  // An element update reads b at +1, a at +2 and the element at +4, issues
  // its FMAs at +6, +7, +9 and +10 and writes back at +13, nine cycles after
  // the read. A diagonal update reads at +1 and +3, issues at +5 and +8 and
  // writes at +12. A scale task reads at +1, issues at +4 and +5 and writes
  // at +8. The second FMA of a chain takes the first result as its addend.
  access_t    port_next [PORT_DEPTH];
  operation_t op_next [OP_DEPTH];

  always_comb begin
    for (int d = 0; d < PORT_DEPTH - 1; d++)
      port_next[d] = port_queue[d+1];
    port_next[PORT_DEPTH-1] = '0;
    for (int d = 0; d < OP_DEPTH - 1; d++)
      op_next[d] = op_queue[d+1];
    op_next[OP_DEPTH-1] = '0;

    if (sequence_access.valid)
      port_next[0] = sequence_access;

    if (issue) begin
      case (task_kind)
        KIND_UPDATE, KIND_FORWARD, KIND_BACKWARD: begin
          port_next[0] = read_access(first_addr, DEST_STAGE_B, free_slot, 1'b0);
          port_next[1] = read_access(second_addr, DEST_STAGE_A, free_slot, 1'b0);
          port_next[3] = read_access(target_addr, DEST_NONE, 1'b0, 1'b1);
          port_next[12] = write_access(target_addr, 1'b0);
          op_next[4] = element_op[0];
          op_next[5] = element_op[1];
          op_next[7] = element_op[2];
          op_next[8] = element_op[3];
        end
        KIND_DIAGONAL: begin
          port_next[0] = read_access(first_addr, DEST_STAGE_B, free_slot, 1'b0);
          port_next[2] = read_access(target_addr, DEST_NONE, 1'b0, 1'b1);
          port_next[11] = write_access(target_addr, 1'b1);
          op_next[3] = operation(A_STAGE_B_RE, 1'b1, B_STAGE_B_RE, C_READ_RE, 1'b0, free_slot);
          op_next[6] = operation(A_STAGE_B_IM, 1'b1, B_STAGE_B_IM, C_ZERO, 1'b1, free_slot);
        end
        KIND_SCALE: begin
          port_next[0] = read_access(first_addr, DEST_NONE, 1'b0, dest_addr == first_addr);
          port_next[7] = write_access(dest_addr, 1'b0);
          op_next[2] = operation(A_HOLD_RE, 1'b0, B_R, C_ZERO, 1'b0, 1'b0);
          op_next[3] = operation(A_HOLD_IM_LATE, 1'b0, B_R, C_ZERO, 1'b0, 1'b0);
        end
        KIND_LOAD_R:
          port_next[0] = read_access(first_addr, DEST_R, 1'b0, 1'b0);
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset | abort) begin
      for (int d = 0; d < PORT_DEPTH; d++)
        port_queue[d] <= '0;
      for (int d = 0; d < OP_DEPTH; d++)
        op_queue[d] <= '0;
      slot_busy[0] <= '0;
      slot_busy[1] <= '0;
      last_issue_scale <= 1'b0;
    end else begin
      port_queue <= port_next;
      op_queue <= op_next;
      last_issue_scale <= issue & (task_kind == KIND_SCALE);
      for (int s = 0; s < 2; s++) begin
        if (issue & (task_elementwise | (task_kind == KIND_DIAGONAL)) & (free_slot == s[0]))
          slot_busy[s] <= task_elementwise ? 3'd6 : 3'd4;
        else if (slot_busy[s] != 3'd0)
          slot_busy[s] <= slot_busy[s] - 3'd1;
      end
    end
  end

  // ===================================================================
  // SRAM PORT
  // ===================================================================

  access_t current;
  assign current = port_queue[0];

  assign solve_ce = {current.valid & band_select, current.valid & ~band_select};
  assign solve_we = current.write;
  assign solve_addr = current.addr;
  assign solve_wdata = current.write ? {current.zero_imag ? 32'd0 : fma_result, previous_result} : 64'd0;

  // ===================================================================
  // DATA REGISTERS
  // ===================================================================

  always_ff @(posedge clk) begin
    read_dest <= current.write ? DEST_NONE : current.dest;
    read_slot <= current.slot;
    read_data <= rdata;
    imag_late <= read_data[63:32];
    previous_result <= fma_result;

    if (read_dest == DEST_STAGE_A)
      stage_a[read_slot] <= rdata;
    if (read_dest == DEST_STAGE_B)
      stage_b[read_slot] <= rdata;

    if (read_dest == DEST_R)
      r_value <= rdata[31:0];
    else if (phase == PHASE_PIVOT && sequence_count == 7'd40)
      r_value <= fma_result;

    if (phase == PHASE_PIVOT && sequence_count == 7'd3) begin
      y_value <= seed;
      pivot_bad <= pivot_active & ~(pivot_finite & ~limit_nan & pivot_above);
    end
    if (phase == PHASE_PIVOT && (sequence_count == 7'd16 || sequence_count == 7'd28))
      y_value <= fma_result;
    if (phase == PHASE_PIVOT && sequence_count == 7'd7)
      h_value <= fma_result;
    if (trace_finished)
      limit <= fma_result;
  end

  // ===================================================================
  // FMA OPERANDS
  // ===================================================================

  operation_t load;
  assign load = op_queue[0].valid ? op_queue[0] : sequence_operation;

  logic [31:0] next_a, next_b, next_c;

  always_comb begin
    case (load.a_source)
      A_STAGE_A_RE:   next_a = stage_a[load.slot][31:0];
      A_STAGE_A_IM:   next_a = stage_a[load.slot][63:32];
      A_STAGE_B_RE:   next_a = stage_b[load.slot][31:0];
      A_STAGE_B_IM:   next_a = stage_b[load.slot][63:32];
      A_HOLD_RE:      next_a = read_data[31:0];
      A_HOLD_IM_LATE: next_a = imag_late;
      A_READ_RE:      next_a = rdata[31:0];
      A_R:            next_a = r_value;
      A_THRESHOLD:    next_a = threshold;
      A_Y:            next_a = y_value;
      A_H:            next_a = h_value;
      default:        next_a = fma_result;
    endcase
    next_a[31] = next_a[31] ^ load.a_negate;

    case (load.b_source)
      B_STAGE_B_RE: next_b = stage_b[load.slot][31:0];
      B_STAGE_B_IM: next_b = stage_b[load.slot][63:32];
      B_R:          next_b = r_value;
      B_ONE:        next_b = FP_ONE;
      B_HALF:       next_b = FP_HALF;
      B_Y:          next_b = y_value;
      default:      next_b = fma_result;
    endcase

    case (load.c_source)
      C_READ_RE:  next_c = rdata[31:0];
      C_HOLD_IM:  next_c = read_data[63:32];
      C_ONE_HALF: next_c = FP_ONE_HALF;
      default:    next_c = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    op_a <= next_a;
    op_b <= next_b;
    op_c <= next_c;
    op_chain <= load.chain;
    op_valid <= load.valid;
  end

  fp_fma u_fma (
    .clk       (clk),
    .valid_in  (op_valid),
    .a         (op_a),
    .b         (op_b),
    .c         (op_c),
    .chain     (op_chain),
    .valid_out (fma_valid),
    .result    (fma_result)
  );

  // ===================================================================
  // ASSERTIONS
  // ===================================================================

  // No word is read while a write to it is still pending. The read of an
  // element update is followed by its own write-back, which is allowed.
  function automatic int pending_writes(input logic [7:0] addr);
    int count;
    count = 0;
    for (int d = 1; d < PORT_DEPTH; d++)
      if (port_queue[d].write && port_queue[d].addr == addr)
        count++;
    return count;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset && current.valid && !current.write)
      assert (pending_writes(current.addr) <= int'(current.own_write))
        else $error("solver: word %0d read with its write pending", current.addr);
  end

  // The imaginary part of a word written is the result of an issued FMA
  always_ff @(posedge clk) begin
    if (!reset && current.valid && current.write && !current.zero_imag)
      assert (fma_valid) else $error("solver: word %0d written without an FMA result", current.addr);
  end

endmodule
