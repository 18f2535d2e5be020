// Factor store: each sub-band's 44 stored terms in three SRAMs, swapped word by word with the wavefront.
module abf_factor_store
  import abf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  // first-visit bits, asked and set when a snapshot is committed
  input  logic              commit_valid,
  input  logic              commit_first,
  input  logic [3:0]        commit_subband,
  output logic              commit_init,
  // internal unit operations, four cycles ahead of the term update, one stream per unit
  input  logic [P-1:0]             term_valid,
  input  logic [P-1:0][5:0]        term_index,    // 0..27 U_ij, 28..35 W_i
  input  logic [P-1:0]             term_load,
  input  logic [P-1:0]             term_init,
  input  logic [P-1:0]             term_write_back,
  input  logic [P-1:0][3:0]        term_subband,
  input  logic [P-1:0][TERM_W-1:0] last_real,
  input  logic [P-1:0][TERM_W-1:0] last_imag,
  output logic [P-1:0][TERM_W-1:0] load_real,     // valid in the update cycle
  output logic [P-1:0][TERM_W-1:0] load_imag,
  // weights for the combiner lanes, five cycles ahead of the products of rows P * weight_group and up
  input  logic                     weight_valid,
  input  logic [2:0]               weight_group,
  input  logic                     weight_init,
  input  logic [3:0]               weight_subband,
  output logic [P-1:0][TERM_W-1:0] load_weight_real,  // valid one cycle ahead of the products
  output logic [P-1:0][TERM_W-1:0] load_weight_imag,
  // diagonal loads, four cycles ahead of the load operation
  input  logic              diagonal_load_valid,
  input  logic [2:0]        diagonal_load_row,
  input  logic              diagonal_load_init,
  input  logic [3:0]        diagonal_load_subband,
  output logic [TERM_W-1:0] load_diagonal,        // valid in the cycle before the load operation
  // diagonal write-back, row start one cycle before T_i
  input  logic              diagonal_write_valid,
  input  logic [2:0]        diagonal_write_row,
  input  logic [3:0]        diagonal_write_subband,
  input  logic [TERM_W-1:0] last_diagonal
);

  localparam int MACROS = 3;
  localparam int WORD_W = 2 * TERM_W;

  // TERM PLACEMENT
  // {macro, word} of each term (36 + i is D_i). The macro of a term is chosen so that no
  // macro is read and written in the same cycle anywhere in the overlapped swap. With P = 2
  // only the reads are kept apart, and a write that meets a read waits a cycle.
  function automatic logic [5:0] place(input logic [5:0] term);
    if (P == 1) begin
      case (term)
        6'd0: return {2'd1, 4'd0};
        6'd1: return {2'd2, 4'd0};
        6'd2: return {2'd0, 4'd0};
        6'd3: return {2'd0, 4'd1};
        6'd4: return {2'd0, 4'd2};
        6'd5: return {2'd0, 4'd3};
        6'd6: return {2'd1, 4'd1};
        6'd7: return {2'd0, 4'd4};
        6'd8: return {2'd2, 4'd1};
        6'd9: return {2'd2, 4'd2};
        6'd10: return {2'd1, 4'd2};
        6'd11: return {2'd1, 4'd3};
        6'd12: return {2'd1, 4'd4};
        6'd13: return {2'd1, 4'd5};
        6'd14: return {2'd2, 4'd3};
        6'd15: return {2'd0, 4'd5};
        6'd16: return {2'd2, 4'd4};
        6'd17: return {2'd1, 4'd6};
        6'd18: return {2'd2, 4'd5};
        6'd19: return {2'd1, 4'd7};
        6'd20: return {2'd2, 4'd6};
        6'd21: return {2'd2, 4'd7};
        6'd22: return {2'd2, 4'd8};
        6'd23: return {2'd2, 4'd9};
        6'd24: return {2'd0, 4'd6};
        6'd25: return {2'd1, 4'd8};
        6'd26: return {2'd2, 4'd10};
        6'd27: return {2'd0, 4'd7};
        6'd28: return {2'd1, 4'd9};
        6'd29: return {2'd2, 4'd11};
        6'd30: return {2'd0, 4'd8};
        6'd31: return {2'd0, 4'd9};
        6'd32: return {2'd0, 4'd10};
        6'd33: return {2'd1, 4'd10};
        6'd34: return {2'd1, 4'd11};
        6'd35: return {2'd2, 4'd12};
        6'd36: return {2'd1, 4'd12};
        6'd37: return {2'd2, 4'd13};
        6'd38: return {2'd0, 4'd11};
        6'd39: return {2'd1, 4'd13};
        6'd40: return {2'd0, 4'd12};
        6'd41: return {2'd1, 4'd14};
        6'd42: return {2'd0, 4'd13};
        default: return {2'd2, 4'd14};
      endcase
    end
    case (term)
      6'd0: return {2'd2, 4'd0};
      6'd1: return {2'd2, 4'd1};
      6'd2: return {2'd2, 4'd2};
      6'd3: return {2'd1, 4'd0};
      6'd4: return {2'd0, 4'd0};
      6'd5: return {2'd2, 4'd3};
      6'd6: return {2'd0, 4'd1};
      6'd7: return {2'd0, 4'd2};
      6'd8: return {2'd2, 4'd4};
      6'd9: return {2'd1, 4'd1};
      6'd10: return {2'd0, 4'd3};
      6'd11: return {2'd1, 4'd2};
      6'd12: return {2'd2, 4'd5};
      6'd13: return {2'd1, 4'd3};
      6'd14: return {2'd2, 4'd6};
      6'd15: return {2'd2, 4'd7};
      6'd16: return {2'd0, 4'd4};
      6'd17: return {2'd0, 4'd5};
      6'd18: return {2'd2, 4'd8};
      6'd19: return {2'd2, 4'd9};
      6'd20: return {2'd1, 4'd4};
      6'd21: return {2'd0, 4'd6};
      6'd22: return {2'd1, 4'd5};
      6'd23: return {2'd1, 4'd6};
      6'd24: return {2'd0, 4'd7};
      6'd25: return {2'd0, 4'd8};
      6'd26: return {2'd2, 4'd10};
      6'd27: return {2'd2, 4'd11};
      6'd28: return {2'd0, 4'd9};
      6'd29: return {2'd2, 4'd12};
      6'd30: return {2'd0, 4'd10};
      6'd31: return {2'd1, 4'd7};
      6'd32: return {2'd1, 4'd8};
      6'd33: return {2'd2, 4'd13};
      6'd34: return {2'd2, 4'd14};
      6'd35: return {2'd0, 4'd11};
      6'd36: return {2'd1, 4'd9};
      6'd37: return {2'd0, 4'd12};
      6'd38: return {2'd1, 4'd10};
      6'd39: return {2'd0, 4'd13};
      6'd40: return {2'd1, 4'd11};
      6'd41: return {2'd1, 4'd12};
      6'd42: return {2'd0, 4'd14};
      default: return {2'd1, 4'd13};
    endcase
  endfunction

  // VISITED SUB-BANDS
  logic [SUBBANDS-1:0] visited;

  assign commit_init = !visited[commit_subband];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      visited <= '0;
    else if (commit_valid && commit_first)
      visited[commit_subband] <= 1'b1;
  end

  // TERM PIPELINES
  // Reads go to the SRAM one cycle after the token, write-backs five cycles after it.
  logic [MACROS-1:0] term_read [P];
  logic [MACROS-1:0] term_write [P];
  logic [5:0]        term_write_place [P];
  logic [3:0]        term_write_subband [P];
  logic              term_load_ready [P];
  logic              term_load_init [P];
  logic [1:0]        term_load_macro [P];
  logic [5:0]        term_place_now [P];

  for (genvar unit = 0; unit < P; unit++) begin : unit_stream
    logic [4:1] valid_stage;
    logic [3:1] load_stage;
    logic [5:0] place_stage [1:4];
    logic [3:0] subband_stage [1:4];
    logic       write_stage [1:4];
    logic       init_stage [1:3];
    logic [5:0] place_now;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_stage <= '0;
        load_stage <= '0;
      end else begin
        valid_stage <= {valid_stage[3:1], term_valid[unit]};
        load_stage <= {load_stage[2:1], term_valid[unit] && term_load[unit]};
      end
    end

    always_ff @(posedge clk) begin
      place_stage[1] <= place_now;
      subband_stage[1] <= term_subband[unit];
      write_stage[1] <= term_write_back[unit];
      init_stage[1] <= term_init[unit];
      for (int s = 2; s <= 4; s++) begin
        place_stage[s] <= place_stage[s-1];
        subband_stage[s] <= subband_stage[s-1];
        write_stage[s] <= write_stage[s-1];
      end
      for (int s = 2; s <= 3; s++)
        init_stage[s] <= init_stage[s-1];
    end

    assign place_now = place(term_index[unit]);

    always_comb begin
      for (int m = 0; m < MACROS; m++) begin
        term_read[unit][m] = term_valid[unit] && term_load[unit] && !term_init[unit] && place_now[5:4] == 2'(m);
        term_write[unit][m] = valid_stage[4] && write_stage[4] && place_stage[4][5:4] == 2'(m);
      end
    end

    assign term_place_now[unit] = place_now;
    assign term_write_place[unit] = place_stage[4];
    assign term_write_subband[unit] = subband_stage[4];
    assign term_load_ready[unit] = load_stage[3];
    assign term_load_init[unit] = init_stage[3];
    assign term_load_macro[unit] = place_stage[3][5:4];
  end

  logic       weight_valid_stage [1:3];
  logic [2:0] weight_group_stage [1:3];
  logic       weight_init_stage [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid_stage[1] <= 1'b0;
      weight_valid_stage[2] <= 1'b0;
      weight_valid_stage[3] <= 1'b0;
    end else begin
      weight_valid_stage[1] <= weight_valid;
      weight_valid_stage[2] <= weight_valid_stage[1];
      weight_valid_stage[3] <= weight_valid_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    weight_group_stage[1] <= weight_group;
    weight_group_stage[2] <= weight_group_stage[1];
    weight_group_stage[3] <= weight_group_stage[2];
    weight_init_stage[1] <= weight_init;
    weight_init_stage[2] <= weight_init_stage[1];
    weight_init_stage[3] <= weight_init_stage[2];
  end

  function automatic logic [5:0] weight_place(input logic [2:0] group, input int lane);
    return place(6'd28 + 6'(P * int'(group) + lane));
  endfunction

  logic       diagonal_valid_stage [1:3];
  logic [5:0] diagonal_place_stage [1:3];
  logic       diagonal_init_stage [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal_valid_stage[1] <= 1'b0;
      diagonal_valid_stage[2] <= 1'b0;
      diagonal_valid_stage[3] <= 1'b0;
    end else begin
      diagonal_valid_stage[1] <= diagonal_load_valid;
      diagonal_valid_stage[2] <= diagonal_valid_stage[1];
      diagonal_valid_stage[3] <= diagonal_valid_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    diagonal_place_stage[1] <= place(6'd36 + 6'(diagonal_load_row));
    diagonal_place_stage[2] <= diagonal_place_stage[1];
    diagonal_place_stage[3] <= diagonal_place_stage[2];
    diagonal_init_stage[1] <= diagonal_load_init;
    diagonal_init_stage[2] <= diagonal_init_stage[1];
    diagonal_init_stage[3] <= diagonal_init_stage[2];
  end

  logic [4:1] write_valid_stage;
  logic [5:0] write_place_stage [1:4];
  logic [3:0] write_subband_stage [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_valid_stage <= '0;
    else
      write_valid_stage <= {write_valid_stage[3:1], diagonal_write_valid};
  end

  always_ff @(posedge clk) begin
    write_place_stage[1] <= place(6'd36 + 6'(diagonal_write_row));
    write_subband_stage[1] <= diagonal_write_subband;
    for (int s = 2; s <= 4; s++) begin
      write_place_stage[s] <= write_place_stage[s-1];
      write_subband_stage[s] <= write_subband_stage[s-1];
    end
  end

  // PORT REQUESTS
  logic [MACROS-1:0] weight_read [P];
  logic [MACROS-1:0] diagonal_read;
  logic [MACROS-1:0] diagonal_write;
  logic [5:0]        diagonal_place;
  logic [5:0]        weight_place_now [P];
  logic [5:0]        weight_place_late [P];

  assign diagonal_place = place(6'd36 + 6'(diagonal_load_row));

  for (genvar unit = 0; unit < P; unit++) begin : weight_stream
    assign weight_place_now[unit] = weight_place(weight_group, unit);
    assign weight_place_late[unit] = weight_place(weight_group_stage[3], unit);

    always_comb begin
      for (int m = 0; m < MACROS; m++)
        weight_read[unit][m] = weight_valid && !weight_init && weight_place_now[unit][5:4] == 2'(m);
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      diagonal_read[m] = diagonal_load_valid && !diagonal_load_init && diagonal_place[5:4] == 2'(m);
      diagonal_write[m] = write_valid_stage[4] && write_place_stage[4][5:4] == 2'(m);
    end
  end

  // SRAM CONTROL AND CAPTURE
  logic [MACROS-1:0]  enable;
  logic [MACROS-1:0]  write;
  logic [MACROS-1:0]  diagonal_data;
  logic [1:0]         data_unit [MACROS];
  logic [7:0]         address [MACROS];
  logic [WORD_W-1:0]  read_data [MACROS];
  logic [WORD_W-1:0]  capture [MACROS];
  logic [MACROS-1:0]  capture_enable;
  logic [MACROS-1:0]  request;
  logic [MACROS-1:0]  write_request;

  always_comb begin
    request = diagonal_read | diagonal_write;
    write_request = diagonal_write;
    for (int unit = 0; unit < P; unit++) begin
      request = request | term_read[unit] | term_write[unit] | weight_read[unit];
      write_request = write_request | term_write[unit];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
      write <= '0;
      capture_enable <= '0;
    end else begin
      enable <= request;
      write <= write_request;
      capture_enable <= enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      diagonal_data[m] <= diagonal_write[m];
      data_unit[m] <= '0;
      address[m] <= {write_subband_stage[4], write_place_stage[4][3:0]};
      if (diagonal_read[m])
        address[m] <= {diagonal_load_subband, diagonal_place[3:0]};
      for (int unit = 0; unit < P; unit++) begin
        if (term_write[unit][m]) begin
          address[m] <= {term_write_subband[unit], term_write_place[unit][3:0]};
          data_unit[m] <= 2'(unit);
        end
        if (weight_read[unit][m])
          address[m] <= {weight_subband, weight_place_now[unit][3:0]};
        if (term_read[unit][m])
          address[m] <= {term_subband[unit], term_place_now[unit][3:0]};
      end
    end
  end

  logic [WORD_W-1:0] term_word [MACROS];
  logic [WORD_W-1:0] diagonal_word;

  assign diagonal_word = {last_diagonal, {TERM_W{1'b0}}};

  always_comb begin
    for (int m = 0; m < MACROS; m++)
      term_word[m] = {last_real[data_unit[m]], last_imag[data_unit[m]]};
  end

  // MACRO PORTS
  logic [MACROS-1:0] port_enable;
  logic [MACROS-1:0] port_write;
  logic [7:0]        port_address [MACROS];
  logic [WORD_W-1:0] port_data [MACROS];
  logic [MACROS-1:0] port_capture;
  logic [MACROS-1:0] held_overflow;

  if (P == 1) begin : direct_port
    always_comb begin
      for (int m = 0; m < MACROS; m++) begin
        port_address[m] = address[m];
        port_data[m] = diagonal_data[m] ? diagonal_word : term_word[m];
      end
    end

    assign port_enable = enable;
    assign port_write = write;
    assign port_capture = capture_enable;
    assign held_overflow = '0;
  end else begin : held_port
    // With two units a write-back can meet a read of the next sub-band on its macro. Reads
    // keep their cycle, so such a write waits in the macro's held entry for the next cycle
    // without a read, which the placement leaves free.
    logic [MACROS-1:0] read_enable;
    logic [MACROS-1:0] read_done;
    logic [7:0]        read_address [MACROS];
    logic [MACROS-1:0] write_enable;
    logic [MACROS-1:0] write_diagonal;
    logic [1:0]        write_unit [MACROS];
    logic [7:0]        write_address [MACROS];
    logic [WORD_W-1:0] write_word [MACROS];
    logic [MACROS-1:0] held_valid;
    logic [7:0]        held_address [MACROS];
    logic [WORD_W-1:0] held_data [MACROS];
    logic [MACROS-1:0] read_request;

    always_comb begin
      read_request = diagonal_read;
      for (int unit = 0; unit < P; unit++)
        read_request = read_request | term_read[unit] | weight_read[unit];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable <= '0;
        read_done <= '0;
        write_enable <= '0;
        held_valid <= '0;
      end else begin
        read_enable <= read_request;
        read_done <= read_enable;
        write_enable <= write_request;
        held_valid <= (read_enable & (held_valid | write_enable)) | (~read_enable & held_valid & write_enable);
      end
    end

    always_ff @(posedge clk) begin
      for (int m = 0; m < MACROS; m++) begin
        read_address[m] <= {diagonal_load_subband, diagonal_place[3:0]};
        write_diagonal[m] <= diagonal_write[m];
        write_unit[m] <= '0;
        write_address[m] <= {write_subband_stage[4], write_place_stage[4][3:0]};
        for (int unit = 0; unit < P; unit++) begin
          if (term_write[unit][m]) begin
            write_address[m] <= {term_write_subband[unit], term_write_place[unit][3:0]};
            write_unit[m] <= 2'(unit);
          end
          if (weight_read[unit][m])
            read_address[m] <= {weight_subband, weight_place_now[unit][3:0]};
          if (term_read[unit][m])
            read_address[m] <= {term_subband[unit], term_place_now[unit][3:0]};
        end
        if (write_enable[m] && (read_enable[m] || held_valid[m])) begin
          held_address[m] <= write_address[m];
          held_data[m] <= write_word[m];
        end
      end
    end

    always_comb begin
      for (int m = 0; m < MACROS; m++) begin
        write_word[m] = write_diagonal[m] ? diagonal_word : {last_real[write_unit[m]], last_imag[write_unit[m]]};
        port_address[m] = read_enable[m] ? read_address[m] : held_valid[m] ? held_address[m] : write_address[m];
        port_data[m] = held_valid[m] ? held_data[m] : write_word[m];
      end
    end

    assign port_enable = read_enable | write_enable | held_valid;
    assign port_write = ~read_enable & (write_enable | held_valid);
    assign port_capture = read_done;
    assign held_overflow = read_enable & write_enable & held_valid;
  end

  abf_sram_256x48 factor_0 (
    .clk(clk),
    .enable(port_enable[0]),
    .write(port_write[0]),
    .address(port_address[0]),
    .write_data(port_data[0]),
    .read_data(read_data[0])
  );

  abf_sram_256x48 factor_1 (
    .clk(clk),
    .enable(port_enable[1]),
    .write(port_write[1]),
    .address(port_address[1]),
    .write_data(port_data[1]),
    .read_data(read_data[1])
  );

  abf_sram_256x48 factor_2 (
    .clk(clk),
    .enable(port_enable[2]),
    .write(port_write[2]),
    .address(port_address[2]),
    .write_data(port_data[2]),
    .read_data(read_data[2])
  );

  // The capture takes the macro output with no logic in between
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++)
      if (port_capture[m])
        capture[m] <= read_data[m];
  end

  // LOADED VALUES
  // A sub-band's first visit loads the initial triangle: D = D_INIT, U = W = 0.
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < P; unit++) begin
      if (term_load_ready[unit]) begin
        load_real[unit] <= term_load_init[unit] ? '0 : capture[term_load_macro[unit]][WORD_W-1:TERM_W];
        load_imag[unit] <= term_load_init[unit] ? '0 : capture[term_load_macro[unit]][TERM_W-1:0];
      end
      if (weight_valid_stage[3]) begin
        load_weight_real[unit] <= weight_init_stage[3] ? '0 : capture[weight_place_late[unit][5:4]][WORD_W-1:TERM_W];
        load_weight_imag[unit] <= weight_init_stage[3] ? '0 : capture[weight_place_late[unit][5:4]][TERM_W-1:0];
      end
    end
  end

  assign load_diagonal = diagonal_init_stage[3] ? DIAG_INIT : capture[diagonal_place_stage[3][5:4]][WORD_W-1:TERM_W];

  // PORT INVARIANT
  // The schedule never gives a macro two accesses in one cycle. With P = 2 it never gives a
  // macro two reads or two writes, and a held write always finds its free cycle.
  logic [MACROS-1:0] clash;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      int reads;
      int writes;
      reads = int'(diagonal_read[m]);
      writes = int'(diagonal_write[m]);
      for (int unit = 0; unit < P; unit++) begin
        reads = reads + int'(term_read[unit][m]) + int'(weight_read[unit][m]);
        writes = writes + int'(term_write[unit][m]);
      end
      clash[m] = P == 1 ? reads + writes > 1 : reads > 1 || writes > 1;
    end
  end

  assert property (@(posedge clk) clash == '0);
  assert property (@(posedge clk) held_overflow == '0);

endmodule
