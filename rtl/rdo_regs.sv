// Register port with a four-phase handshake from cfg_clk into clk.
module rdo_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n_core,  // cfg_rst_n synchronized into clk

  output logic [5:0]  qp,
  output logic [23:0] lambda,
  output logic [6:1]  cand_mask,
  output logic        intake_close,

  input  logic        drained,
  input  logic        closed,
  input  logic        empty,
  input  logic        cost_saturated,  // a saturated cost record transfers

  output logic        load_valid_next,
  output logic [10:0] load_addr_next,
  output logic [31:0] load_data_next
);

  // CFG_CLK SIDE
  // After its reset this side waits until the acknowledge reads low, so a
  // request left over from before the reset can't be taken for the next.
  // ack_n is synchronized in its active-low form, which makes the
  // synchronizer's reset value read as a raised acknowledge.
  logic        req_level;
  logic        cfg_ack_q;
  logic        resuming;
  logic        ack_n;
  logic        ack_n_sync;
  logic        req_we;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [31:0] rdata_q;

  rdo_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack_n),
    .q     (ack_n_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_level <= 1'b0;
      cfg_ack_q <= 1'b0;
      resuming  <= 1'b1;
    end else if (resuming) begin
      resuming <= !ack_n_sync;
    end else if (!req_level && !cfg_ack_q) begin
      req_level <= cfg_req;
    end else if (req_level) begin
      if (!ack_n_sync) begin
        req_level <= 1'b0;
        cfg_ack_q <= 1'b1;
      end
    end else if (!cfg_req && ack_n_sync) begin
      cfg_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!resuming && !req_level && !cfg_ack_q && cfg_req) begin
      req_we    <= cfg_we;
      req_addr  <= cfg_addr;
      req_wdata <= cfg_wdata;
    end
    if (req_level && !ack_n_sync) begin
      cfg_rdata <= rdata_q;
    end
  end

  assign cfg_ack = cfg_ack_q & cfg_rst_n;

  // CLK SIDE HANDSHAKE
  // Either reset returns this side to idle. After rst_n a request still
  // raised is performed again, and cfg_rst_n_core aborts a waiting access.
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    ACK
  } access_state_t;

  access_state_t state;
  logic          access_rst_n;
  logic          req_seen;
  logic          acc_we;
  logic [11:0]   acc_addr;
  logic [31:0]   acc_wdata;
  logic          drain_ok;

  assign access_rst_n = rst_n & cfg_rst_n_core;

  rdo_sync u_req_sync (
    .clk   (clk),
    .rst_n (access_rst_n),
    .d     (req_level),
    .q     (req_seen)
  );

  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen) begin
      acc_we    <= req_we;
      acc_addr  <= req_addr;
      acc_wdata <= req_wdata;
    end
  end

  // DECODE
  logic is_ctrl;
  logic is_qp;
  logic is_lambda;
  logic is_mask;
  logic is_status;
  logic is_dropped;
  logic is_id;
  logic is_rate;
  logic is_kernel;
  logic is_table;
  logic writing;
  logic must_wait;

  assign is_ctrl    = acc_addr == 12'h000;
  assign is_qp      = acc_addr == 12'h001;
  assign is_lambda  = acc_addr == 12'h002;
  assign is_mask    = acc_addr == 12'h003;
  assign is_status  = acc_addr == 12'h004;
  assign is_dropped = acc_addr == 12'h005;
  assign is_id      = acc_addr == 12'h006;
  assign is_rate    = acc_addr[11:5] == 7'b0010000;
  assign is_kernel  = acc_addr[11:10] == 2'b01;
  assign is_table   = is_rate | is_kernel;
  assign writing    = state == DECODE && acc_we;

  // REGISTERS
  logic        table_load;
  logic [6:1]  mask_q;
  logic [15:0] dropped;

  assign must_wait = (is_ctrl && acc_wdata[0]) || (is_table && table_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_load <= 1'b1;
      qp         <= 6'd0;
      lambda     <= 24'd0;
      mask_q     <= 6'h3F;
      dropped    <= 16'd0;
    end else if (writing) begin
      if (is_ctrl) begin
        table_load <= acc_wdata[0];
      end
      if (is_qp) begin
        qp <= acc_wdata[5:0];
      end
      if (is_lambda) begin
        lambda <= acc_wdata[23:0];
      end
      if (is_mask) begin
        mask_q <= acc_wdata[6:1];
      end
      if (is_dropped) begin
        dropped <= 16'd0;
      end else if (is_table && !table_load && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  assign cand_mask    = mask_q;
  assign intake_close = (writing && is_ctrl) ? acc_wdata[0] : table_load;

  // STATUS
  logic drained_q;
  logic empty_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q <= 1'b1;
      empty_q   <= 1'b1;
      drain_ok  <= 1'b1;
    end else begin
      drained_q <= drained;
      empty_q   <= drained & empty;
      drain_ok  <= drained & closed;
    end
  end

  // SATURATED
  // A record that transfers in the cycle of a clearing write wins, so that
  // no saturation is lost to a clear.
  logic saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (cost_saturated) begin
      saturated <= 1'b1;
    end else if (writing && is_status) begin
      saturated <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  logic set_last;
  logic clear_last;

  always_ff @(posedge clk) begin
    set_last   <= rst_n && cost_saturated;
    clear_last <= rst_n && !cost_saturated && writing && is_status;
    if (set_last) begin
      assert (saturated);
    end
    if (clear_last) begin
      assert (!saturated);
    end
  end
`endif

  // READ DATA
  always_ff @(posedge clk) begin
    if (state == DECODE && !acc_we) begin
      if (is_ctrl) begin
        rdata_q <= {31'd0, table_load};
      end else if (is_qp) begin
        rdata_q <= {26'd0, qp};
      end else if (is_lambda) begin
        rdata_q <= {8'd0, lambda};
      end else if (is_mask) begin
        rdata_q <= {25'd0, mask_q, 1'b1};
      end else if (is_status) begin
        rdata_q <= {29'd0, saturated, empty_q, drained_q};
      end else if (is_dropped) begin
        rdata_q <= {16'd0, dropped};
      end else if (is_id) begin
        rdata_q <= 32'h5244_4F02;
      end else begin
        rdata_q <= 32'd0;
      end
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      state <= IDLE;
      ack_n <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (acc_we && must_wait) begin
            state <= WAIT;
          end else begin
            state <= ACK;
            ack_n <= 1'b0;
          end
        end
        WAIT: begin
          if (drain_ok) begin
            state <= ACK;
            ack_n <= 1'b0;
          end
        end
        ACK: begin
          if (!req_seen) begin
            state <= IDLE;
            ack_n <= 1'b1;
          end
        end
      endcase
    end
  end

  // TABLE BROADCAST
  // A table write leaves WAIT exactly once and every access crosses the
  // handshake both ways, so loads are far more than four cycles apart.
  assign load_valid_next = state == WAIT && drain_ok && is_table;
  assign load_addr_next  = is_kernel ? {1'b1, acc_addr[9:0]} : {6'b000000, acc_addr[4:0]};
  assign load_data_next  = acc_wdata;

endmodule
