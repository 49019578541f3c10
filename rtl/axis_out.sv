// Always-on output register of the packet stream. A two-entry skid buffer sits
// between the partition's stream and the m_axis port, so that TREADY from the
// port only reaches flops here and the partition sees a registered ready. If the
// clamps close on an open packet (a supply fault), the beats already taken are
// still delivered and a closing beat with TLAST and TUSER set and zero data
// follows, so the port never drops TVALID or leaves a packet without TLAST.
module axis_out
  import fec_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clamp,

  // partition stream, after the clamps
  input  logic              ts_tvalid,
  output logic              ts_tready,
  input  logic [7:0]        ts_tdata,
  input  logic              ts_tlast,
  input  logic [CHAN_W-1:0] ts_tid,
  input  logic              ts_tuser,

  // port
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic [7:0]        m_axis_tdata,
  output logic              m_axis_tlast,
  output logic [CHAN_W-1:0] m_axis_tid,
  output logic              m_axis_tuser,

  output logic              idle
);

  localparam int BEAT_W = 8 + 1 + CHAN_W + 1;

  logic              open_q;
  logic [CHAN_W-1:0] open_tid_q;
  logic              cut_q;
  logic              owe_close;
  logic [BEAT_W-1:0] in_beat;
  logic [BEAT_W-1:0] close_beat;
  logic              in_take;
  logic              main_load;
  logic              main_valid_q;
  logic [BEAT_W-1:0] main_beat_q;
  logic              skid_valid_q;
  logic [BEAT_W-1:0] skid_beat_q;
  logic              skid_valid_d;
  logic              open_d;
  logic              cut_d;
  logic              ready_q;
  logic              close_take;
  logic              stream_take;
  logic              skid_valid_idle;
  logic              open_idle;
  logic              cut_idle;
  logic              ready_taken;
  logic              ready_idle;
  logic              ready_d;

  // closing beat
  // Partition beats are refused while the closing beat is owed. cut_q keeps it
  // owed after the clamps open again, in case the port has stalled that long.
  assign owe_close = open_q && (clamp || cut_q);
  assign close_beat = {8'h00, 1'b1, open_tid_q, 1'b1};

  // A partition beat is taken only while no closing beat is owed, and the
  // closing beat only into an empty skid register.
  assign close_take = owe_close && !skid_valid_q;
  assign stream_take = ts_tvalid && ready_q && !owe_close;
  assign in_take = close_take || stream_take;
  assign in_beat = owe_close ? close_beat : {ts_tdata, ts_tlast, ts_tid, ts_tuser};

  // skid buffer
  assign main_load = !main_valid_q || m_axis_tready;
  assign skid_valid_idle = !main_load && (skid_valid_q || close_take);
  assign skid_valid_d = stream_take ? !main_load : skid_valid_idle;

  // An empty main register that takes no beat loads zero, so the port reads
  // zero whenever TVALID is low. The partition's beat registers have no reset
  // and come out of a power cycle unknown, and must not reach the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      main_beat_q <= '0;
      skid_valid_q <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid_q <= skid_valid_q || in_take;
        main_beat_q <= skid_valid_q ? skid_beat_q : (in_take ? in_beat : '0);
      end
      skid_valid_q <= skid_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_load && !skid_valid_q) begin
      skid_beat_q <= in_beat;
    end
  end

  // open packet and registered ready
  // Ready stays low while the clamps are set, so that a partition that comes
  // out of reset before the clamps open never sees its beats taken.
  //
  // Each next state that a partition beat changes is chosen last by
  // stream_take. This keeps ts_tvalid and ts_tlast near the end of the logic
  // in front of these registers, because the partition's budget leaves the
  // strip only 1.2 ns from its pins, clamp and setup included. A closing beat
  // ends the open packet.
  assign open_idle = open_q && !close_take;
  assign open_d = stream_take ? !ts_tlast : open_idle;
  assign cut_idle = open_idle && (clamp || cut_q);
  assign cut_d = stream_take ? !ts_tlast && (clamp || cut_q) : cut_idle;
  assign ready_idle = !skid_valid_idle && !clamp && !cut_idle;
  assign ready_taken = main_load && !clamp && (ts_tlast || !cut_q);
  assign ready_d = stream_take ? ready_taken : ready_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      open_tid_q <= '0;
      cut_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      open_q <= open_d;
      if (in_take) begin
        open_tid_q <= in_beat[CHAN_W:1];
      end
      cut_q <= cut_d;
      ready_q <= ready_d;
    end
  end

  assign ts_tready = ready_q;
  assign {m_axis_tdata, m_axis_tlast, m_axis_tid, m_axis_tuser} = main_beat_q;
  assign m_axis_tvalid = main_valid_q;
  assign idle = !main_valid_q && !skid_valid_q && !cut_q;

endmodule
