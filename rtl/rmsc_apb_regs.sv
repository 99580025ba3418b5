// APB3 register bank in the pclk domain. APB writes the working registers, and a COMMIT
// write copies them into the committed copy that the core fetches through a four-phase
// handshake. Events arrive as a held word with their own handshake and are ORed into
// IRQ_STATUS. Every access is answered from registers, one cycle after its setup phase.
module rmsc_apb_regs (
  input  logic                pclk,
  input  logic                prst,

  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  output logic                irq,

  input  logic                fetch_req_sync,
  output logic                fetch_ack,
  output logic                fetch_due,
  output rmsc_pkg::rmsc_cfg_t cfg_committed,

  input  logic                event_req_sync,
  input  logic [4:0]          event_word,
  output logic                event_ack
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_WIDTH = 10'h002;
  localparam logic [9:0] ADDR_HEIGHT = 10'h003;
  localparam logic [9:0] ADDR_DIR_MARGIN = 10'h004;
  localparam logic [9:0] ADDR_DIR_CTRL = 10'h005;
  localparam logic [9:0] ADDR_RESTART = 10'h006;
  localparam logic [9:0] ADDR_PD_OFFSET = 10'h007;
  localparam logic [9:0] ADDR_PD_TILE0 = 10'h008;
  localparam logic [9:0] ADDR_PD_TILE7 = 10'h00F;
  localparam logic [9:0] ADDR_COMMIT = 10'h010;
  localparam logic [9:0] ADDR_STATUS = 10'h011;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h012;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h013;
  localparam logic [9:0] ADDR_LAST = 10'h015;

  localparam logic [31:0] BLOCK_ID = 32'h524D_0001;

  // reset values, without the bits that always read zero
  localparam logic [10:0] RESET_WIDTH = 11'd1536;
  localparam logic [12:0] RESET_HEIGHT = 13'd1024;
  localparam logic [11:0] RESET_DIR_MARGIN = 12'd64;
  localparam logic [7:0] RESET_VBIAS = 8'h10;
  localparam logic [3:0] RESET_CONF_SHIFT = 4'h4;
  localparam logic [10:0] RESET_RESTART = 11'd2;

  // access decode
  logic [9:0] word;
  logic       mapped;
  logic       access;
  logic       commit_write;
  logic       fetch_open;
  logic       accept;
  logic       write;
  logic       commit;

  assign word = apb_paddr[11:2];
  assign mapped = word <= ADDR_LAST;
  assign access = apb_psel && !(apb_penable && apb_pready);
  assign commit_write = apb_pwrite && word == ADDR_COMMIT && apb_pwdata[0];
  assign fetch_open = fetch_req_sync || fetch_ack;

  // A commit waits while a fetch is open, so the copy stays still under the acknowledge.
  assign accept = access && !(commit_write && fetch_open);
  assign write = accept && apb_pwrite;
  assign commit = accept && commit_write;

  // working registers
  logic         work_pd_enable;
  logic [10:0]  work_width;
  logic [12:0]  work_height;
  logic [11:0]  work_dir_margin;
  logic [7:0]   work_vbias;
  logic [3:0]   work_conf_shift;
  logic [10:0]  work_restart;
  logic [3:0]   work_pd_row_off;
  logic [3:0]   work_pd_col_off;
  logic [255:0] work_pd_tile;

  always_ff @(posedge pclk) begin
    if (prst) begin
      work_pd_enable <= 1'b0;
      work_width <= RESET_WIDTH;
      work_height <= RESET_HEIGHT;
      work_dir_margin <= RESET_DIR_MARGIN;
      work_vbias <= RESET_VBIAS;
      work_conf_shift <= RESET_CONF_SHIFT;
      work_restart <= RESET_RESTART;
      work_pd_row_off <= 4'd0;
      work_pd_col_off <= 4'd0;
      work_pd_tile <= '0;
    end else if (write) begin
      if (word == ADDR_CTRL) begin
        work_pd_enable <= apb_pwdata[0];
      end
      if (word == ADDR_WIDTH) begin
        work_width <= apb_pwdata[11:1];
      end
      if (word == ADDR_HEIGHT) begin
        work_height <= apb_pwdata[13:1];
      end
      if (word == ADDR_DIR_MARGIN) begin
        work_dir_margin <= apb_pwdata[11:0];
      end
      if (word == ADDR_DIR_CTRL) begin
        work_vbias <= apb_pwdata[7:0];
        work_conf_shift <= apb_pwdata[11:8];
      end
      if (word == ADDR_RESTART) begin
        work_restart <= apb_pwdata[11:1];
      end
      if (word == ADDR_PD_OFFSET) begin
        work_pd_row_off <= apb_pwdata[3:0];
        work_pd_col_off <= apb_pwdata[11:8];
      end
      for (int i = 0; i < 8; i++) begin
        if (word == ADDR_PD_TILE0 + 10'(i)) begin
          work_pd_tile[32*i +: 32] <= apb_pwdata;
        end
      end
    end
  end

  // committed copy, the data of the fetch handshake
  logic         committed_pd_enable;
  logic [10:0]  committed_width;
  logic [12:0]  committed_height;
  logic [11:0]  committed_dir_margin;
  logic [7:0]   committed_vbias;
  logic [3:0]   committed_conf_shift;
  logic [10:0]  committed_restart;
  logic [3:0]   committed_pd_row_off;
  logic [3:0]   committed_pd_col_off;
  logic [255:0] committed_pd_tile;

  always_ff @(posedge pclk) begin
    if (prst) begin
      committed_pd_enable <= 1'b0;
      committed_width <= RESET_WIDTH;
      committed_height <= RESET_HEIGHT;
      committed_dir_margin <= RESET_DIR_MARGIN;
      committed_vbias <= RESET_VBIAS;
      committed_conf_shift <= RESET_CONF_SHIFT;
      committed_restart <= RESET_RESTART;
      committed_pd_row_off <= 4'd0;
      committed_pd_col_off <= 4'd0;
      committed_pd_tile <= '0;
    end else if (commit) begin
      committed_pd_enable <= work_pd_enable;
      committed_width <= work_width;
      committed_height <= work_height;
      committed_dir_margin <= work_dir_margin;
      committed_vbias <= work_vbias;
      committed_conf_shift <= work_conf_shift;
      committed_restart <= work_restart;
      committed_pd_row_off <= work_pd_row_off;
      committed_pd_col_off <= work_pd_col_off;
      committed_pd_tile <= work_pd_tile;
    end
  end

  assign cfg_committed.pd_tile = committed_pd_tile;
  assign cfg_committed.pd_col_off = committed_pd_col_off;
  assign cfg_committed.pd_row_off = committed_pd_row_off;
  assign cfg_committed.restart = {committed_restart, 1'b0};
  assign cfg_committed.conf_shift = committed_conf_shift;
  assign cfg_committed.vbias = committed_vbias;
  assign cfg_committed.dir_margin = committed_dir_margin;
  assign cfg_committed.height = {committed_height, 1'b0};
  assign cfg_committed.width = {committed_width, 1'b0};
  assign cfg_committed.pd_enable = committed_pd_enable;

  // fetch handshake
  // A request found high after our reset may be a stale one whose acknowledge the core has
  // already seen. It is served without clearing fetch_due, so the core fetches the reset
  // values once more in any case.
  logic fetch_serve;
  logic fetch_req_low_seen;

  assign fetch_serve = !fetch_ack && fetch_req_sync;

  always_ff @(posedge pclk) begin
    if (prst) begin
      fetch_ack <= 1'b0;
      fetch_req_low_seen <= 1'b0;
      fetch_due <= 1'b1;
    end else begin
      if (!fetch_req_sync) begin
        fetch_req_low_seen <= 1'b1;
      end
      if (fetch_serve) begin
        fetch_ack <= 1'b1;
      end else if (fetch_ack && !fetch_req_sync) begin
        fetch_ack <= 1'b0;
      end
      if (commit) begin
        fetch_due <= 1'b1;
      end else if (fetch_serve && fetch_req_low_seen) begin
        fetch_due <= 1'b0;
      end
    end
  end

  // event handshake
  // A request found high after our reset belongs to a transfer that is void for us, so it
  // is acknowledged without touching IRQ_STATUS.
  logic event_serve;
  logic event_req_low_seen;

  assign event_serve = !event_ack && event_req_sync;

  always_ff @(posedge pclk) begin
    if (prst) begin
      event_ack <= 1'b0;
      event_req_low_seen <= 1'b0;
    end else begin
      if (!event_req_sync) begin
        event_req_low_seen <= 1'b1;
      end
      if (event_serve) begin
        event_ack <= 1'b1;
      end else if (event_ack && !event_req_sync) begin
        event_ack <= 1'b0;
      end
    end
  end

  // interrupt status and enable
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] status_set;
  logic [4:0] status_clear;

  assign status_set = (event_serve && event_req_low_seen) ? event_word : 5'd0;
  assign status_clear = (write && word == ADDR_IRQ_STATUS) ? apb_pwdata[4:0] : 5'd0;

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq_status <= 5'd0;
      irq_enable <= 5'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | status_set;
      if (write && word == ADDR_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[4:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (word)
      ADDR_ID: read_data = BLOCK_ID;
      ADDR_CTRL: read_data[0] = work_pd_enable;
      ADDR_WIDTH: read_data[11:1] = work_width;
      ADDR_HEIGHT: read_data[13:1] = work_height;
      ADDR_DIR_MARGIN: read_data[11:0] = work_dir_margin;
      ADDR_DIR_CTRL: read_data[11:0] = {work_conf_shift, work_vbias};
      ADDR_RESTART: read_data[11:1] = work_restart;
      ADDR_PD_OFFSET: read_data[11:0] = {work_pd_col_off, 4'd0, work_pd_row_off};
      ADDR_STATUS: read_data[0] = fetch_due;
      ADDR_IRQ_STATUS: read_data[4:0] = irq_status;
      ADDR_IRQ_ENABLE: read_data[4:0] = irq_enable;
      default: begin
        if (word >= ADDR_PD_TILE0 && word <= ADDR_PD_TILE7) begin
          read_data = work_pd_tile[32*word[2:0] +: 32];
        end
      end
    endcase
  end

  // port registers
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= accept;
      apb_pslverr <= accept && !mapped;
      apb_prdata <= (accept && !apb_pwrite) ? read_data : 32'd0;
    end
  end

  // The copy must not move while the core may be sampling it.
  committed_stable: assert property (@(posedge pclk) disable iff (prst)
    fetch_ack |=> $stable(cfg_committed));

endmodule
