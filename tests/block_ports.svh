// PORTS
// m_axis_tready starts low, and a bench whose sink starts ready raises it in an initial block.
logic         clk = 1'b0;
logic         rst_n = 1'b0;
logic [127:0] s_axis_tdata = '0;
logic         s_axis_tuser = 1'b0;
logic         s_axis_tvalid = 1'b0;
logic         s_axis_tlast = 1'b0;
wire          s_axis_tready;
wire  [127:0] m_axis_tdata;
wire          m_axis_tuser;
wire          m_axis_tvalid;
wire          m_axis_tlast;
logic         m_axis_tready = 1'b0;
logic [287:0] sample_bus_in = '0;
wire  [287:0] sample_bus_out;
logic         scan_en = 1'b0;
logic [15:0]  scan_in = '0;
wire  [15:0]  scan_out;

hawthorn_nse dut (
  .clk            (clk),
  .rst_n          (rst_n),
  .s_axis_tdata   (s_axis_tdata),
  .s_axis_tuser   (s_axis_tuser),
  .s_axis_tvalid  (s_axis_tvalid),
  .s_axis_tlast   (s_axis_tlast),
  .s_axis_tready  (s_axis_tready),
  .m_axis_tdata   (m_axis_tdata),
  .m_axis_tuser   (m_axis_tuser),
  .m_axis_tvalid  (m_axis_tvalid),
  .m_axis_tlast   (m_axis_tlast),
  .m_axis_tready  (m_axis_tready),
  .sample_bus_in  (sample_bus_in),
  .sample_bus_out (sample_bus_out),
  .scan_en        (scan_en),
  .scan_in        (scan_in),
  .scan_out       (scan_out)
);

always #(PERIOD_NS / 2.0) clk = !clk;

// SOURCE BEATS
typedef struct packed {
  logic [127:0] data;
  logic         user;
  logic         last;
} beat_t;
