// TLP helpers for the testbench
`timescale 1ns / 1ps

package tlp_pkg;

  // Fmt and Type
  localparam logic [2:0] FMT_3DW      = 3'b000;
  localparam logic [2:0] FMT_4DW      = 3'b001;
  localparam logic [2:0] FMT_3DW_DATA = 3'b010;
  localparam logic [2:0] FMT_4DW_DATA = 3'b011;

  localparam logic [4:0] TYPE_MEM     = 5'b00000;
  localparam logic [4:0] TYPE_MEM_LK  = 5'b00001;
  localparam logic [4:0] TYPE_IO      = 5'b00010;
  localparam logic [4:0] TYPE_CFG0    = 5'b00100;
  localparam logic [4:0] TYPE_CFG1    = 5'b00101;
  localparam logic [4:0] TYPE_CPL     = 5'b01010;
  localparam logic [4:0] TYPE_CPL_LK  = 5'b01011;
  localparam logic [4:0] TYPE_MSG_RC  = 5'b10000;
  localparam logic [4:0] TYPE_MSG_LOC = 5'b10100;

  // Completion status
  localparam logic [2:0] CPL_SC  = 3'b000;
  localparam logic [2:0] CPL_UR  = 3'b001;
  localparam logic [2:0] CPL_CRS = 3'b010;
  localparam logic [2:0] CPL_CA  = 3'b100;

  // Message codes
  localparam logic [7:0] MSG_ASSERT_INTA   = 8'h20;
  localparam logic [7:0] MSG_DEASSERT_INTA = 8'h24;
  localparam logic [7:0] MSG_ERR_COR       = 8'h30;
  localparam logic [7:0] MSG_ERR_NONFATAL  = 8'h31;
  localparam logic [7:0] MSG_ERR_FATAL     = 8'h33;
  localparam logic [7:0] MSG_VENDOR0       = 8'h7E;

  // Flow-control classes on dl_fc_type
  localparam int FC_P   = 0;
  localparam int FC_NP  = 1;
  localparam int FC_CPL = 2;

  typedef enum int {
    K_MRD, K_MRDLK, K_MWR, K_IORD, K_IOWR, K_CFGRD0, K_CFGWR0, K_CFGRD1, K_CFGWR1,
    K_MSG, K_MSGD, K_CPL, K_CPLD, K_CPLLK, K_ATOMIC, K_BAD
  } kind_e;

  // Shared bench state
  int     error_count = 0;
  bit     keep_going  = 0;
  longint tl_cycle    = 0;
  longint fab_cycle   = 0;

  // Report one failed check
  function automatic void fail(string msg);
    error_count++;
    $display("CHECK FAILED at tl_clk cycle %0d, fab_clk cycle %0d: %s", tl_cycle, fab_cycle, msg);
    if (!keep_going) begin
      $error("%s", msg);
    end
  endfunction

  function automatic void note(string msg);
    $display("[tl %0d] %s", tl_cycle, msg);
  endfunction

  // One random draw, true with the given percentage
  function automatic bit chance(int pct);
    int draw;
    draw = $urandom_range(99);
    return draw < pct;
  endfunction

  // Modular credit rule with N-bit counters
  function automatic bit credit_ok(int limit, int consumed, int required, int bits);
    int range;
    int diff;
    range = 1 << bits;
    diff  = (limit - consumed - required) & (range - 1);
    return diff <= (range >> 1);
  endfunction

  // Known contents of memory that no write has reached
  function automatic logic [7:0] host_pattern(logic [63:0] addr);
    return addr[7:0] ^ {addr[11:8], addr[15:12]} ^ addr[23:16] ^ 8'hA5;
  endfunction

  function automatic logic [7:0] device_pattern(logic [63:0] addr);
    return (addr[7:0] * 8'd3) ^ addr[15:8] ^ addr[31:24] ^ 8'h3C;
  endfunction

  function automatic logic [31:0] config_pattern(logic [15:0] bdf, logic [9:0] reg_dw);
    return {bdf, 6'd0, reg_dw} ^ 32'hC0DE_0000;
  endfunction

  class tlp;
    logic [31:0] dw[$];
    int          index;
    bit          expect_write;
    bit          expect_drop;
    bit          expect_ur;
    int          skip_bytes;
    bit          maybe;
    real         stamp;
    int          cpu_read;
    int          cpu_beat;
    int          cpu_beat_last;
    longint      sent_cycle;

    function new();
      index        = -1;
      expect_write = 0;
      expect_drop  = 0;
      expect_ur    = 0;
      skip_bytes   = 0;
      maybe        = 0;
      stamp        = -1.0;
      cpu_read     = -1;
      cpu_beat     = 0;
      cpu_beat_last = 0;
      sent_cycle   = 0;
    endfunction

    // Header fields
    function logic [2:0] fmt();
      return dw[0][31:29];
    endfunction

    function logic [4:0] ftype();
      return dw[0][28:24];
    endfunction

    function logic [2:0] tc();
      return dw[0][22:20];
    endfunction

    function logic [2:0] attr();
      return {dw[0][18], dw[0][13:12]};
    endfunction

    function bit td();
      return dw[0][15];
    endfunction

    function bit ep();
      return dw[0][14];
    endfunction

    function bit has_data();
      return dw[0][30];
    endfunction

    function int hdr_dw();
      return dw[0][29] ? 4 : 3;
    endfunction

    function int length();
      return (dw[0][9:0] == 10'd0) ? 1024 : int'(dw[0][9:0]);
    endfunction

    function int payload_dw();
      return has_data() ? length() : 0;
    endfunction

    function int total_dw();
      return hdr_dw() + payload_dw() + (td() ? 1 : 0);
    endfunction

    function logic [15:0] requester();
      return dw[1][31:16];
    endfunction

    function logic [7:0] tag();
      return dw[1][15:8];
    endfunction

    function logic [3:0] first_be();
      return dw[1][3:0];
    endfunction

    function logic [3:0] last_be();
      return dw[1][7:4];
    endfunction

    function logic [7:0] msg_code();
      return dw[1][7:0];
    endfunction

    function logic [63:0] addr();
      if (hdr_dw() == 4) begin
        return {dw[2], dw[3][31:2], 2'b00};
      end
      return {32'd0, dw[2][31:2], 2'b00};
    endfunction

    function logic [15:0] cfg_bdf();
      return dw[2][31:16];
    endfunction

    function logic [9:0] cfg_reg();
      return {dw[2][11:8], dw[2][7:2]};
    endfunction

    function logic [15:0] completer();
      return dw[1][31:16];
    endfunction

    function logic [2:0] status();
      return dw[1][15:13];
    endfunction

    function bit bcm();
      return dw[1][12];
    endfunction

    function int byte_count();
      return (dw[1][11:0] == 12'd0) ? 4096 : int'(dw[1][11:0]);
    endfunction

    function logic [15:0] cpl_requester();
      return dw[2][31:16];
    endfunction

    function logic [7:0] cpl_tag();
      return dw[2][15:8];
    endfunction

    function logic [6:0] lower_addr();
      return dw[2][6:0];
    endfunction

    function logic [31:0] payload(int i);
      return dw[hdr_dw() + i];
    endfunction

    // Payload bytes in address order, from the first enabled byte lane
    function logic [7:0] payload_byte(int i);
      logic [31:0] word;
      word = dw[hdr_dw() + i / 4];
      return word[8 * (i % 4) +: 8];
    endfunction

    function kind_e kind();
      logic [2:0] f;
      logic [4:0] t;
      f = fmt();
      t = ftype();
      if (t[4:3] == 2'b10) begin
        return f[1] ? K_MSGD : K_MSG;
      end
      case (t)
        TYPE_MEM:    return f[1] ? K_MWR : K_MRD;
        TYPE_MEM_LK: return f[1] ? K_BAD : K_MRDLK;
        TYPE_IO:     return f[1] ? K_IOWR : K_IORD;
        TYPE_CFG0:   return f[1] ? K_CFGWR0 : K_CFGRD0;
        TYPE_CFG1:   return f[1] ? K_CFGWR1 : K_CFGRD1;
        TYPE_CPL:    return f[1] ? K_CPLD : K_CPL;
        TYPE_CPL_LK: return K_CPLLK;
        5'b01100, 5'b01101, 5'b01110: return K_ATOMIC;
        default:     return K_BAD;
      endcase
    endfunction

    // Flow-control class and credits
    function int fc_class();
      kind_e k;
      k = kind();
      if (k == K_MWR || k == K_MSG || k == K_MSGD) begin
        return FC_P;
      end
      if (k == K_CPL || k == K_CPLD || k == K_CPLLK) begin
        return FC_CPL;
      end
      return FC_NP;
    endfunction

    function int data_credits();
      return has_data() ? (length() + 3) / 4 : 0;
    endfunction

    // Byte range of a memory request, from the byte enables
    function void byte_range(output logic [63:0] lo, output logic [63:0] hi);
      int first_lane;
      int last_lane;
      logic [3:0] fbe;
      logic [3:0] lbe;
      fbe = first_be();
      lbe = (length() == 1) ? first_be() : last_be();
      first_lane = 0;
      while (first_lane < 3 && !fbe[first_lane]) first_lane++;
      last_lane = 3;
      while (last_lane > 0 && !lbe[last_lane]) last_lane--;
      lo = addr() + 64'(first_lane);
      hi = addr() + 64'(4 * (length() - 1) + last_lane + 1);
    endfunction

    // Whether byte i of the DW-aligned payload is enabled
    function bit byte_enabled(int i);
      int d;
      d = i / 4;
      if (d == 0) begin
        return first_be()[i % 4];
      end
      if (d == length() - 1) begin
        return last_be()[i % 4];
      end
      return 1'b1;
    endfunction

    function tlp copy();
      tlp t;
      t = new();
      t.dw           = dw;
      t.index        = index;
      t.expect_write = expect_write;
      t.expect_drop  = expect_drop;
      t.expect_ur    = expect_ur;
      t.skip_bytes   = skip_bytes;
      t.maybe        = maybe;
      t.stamp        = stamp;
      t.cpu_read     = cpu_read;
      t.cpu_beat     = cpu_beat;
      t.cpu_beat_last = cpu_beat_last;
      return t;
    endfunction

    function string describe();
      string s;
      kind_e k;
      k = kind();
      s = $sformatf("%s len %0d", k.name(), length());
      if (k == K_MRD || k == K_MWR) begin
        s = {s, $sformatf(" addr %h be %h/%h tag %h", addr(), first_be(), last_be(), tag())};
      end else if (k == K_CPL || k == K_CPLD) begin
        s = {s, $sformatf(" st %0d bc %0d la %h tag %h req %h", status(), byte_count(), lower_addr(),
                          cpl_tag(), cpl_requester())};
      end else if (k == K_MSG || k == K_MSGD) begin
        s = {s, $sformatf(" code %h", msg_code())};
      end else if (k >= K_CFGRD0 && k <= K_CFGWR1) begin
        s = {s, $sformatf(" bdf %h reg %h be %h tag %h", cfg_bdf(), cfg_reg(), first_be(), tag())};
      end
      return s;
    endfunction
  endclass

  // Build DW0 of a header
  function automatic logic [31:0] dw0(logic [2:0] f, logic [4:0] t, logic [2:0] attr, logic [2:0] tc,
                                      bit td, bit ep, int len);
    logic [31:0] w;
    w        = '0;
    w[31:29] = f;
    w[28:24] = t;
    w[22:20] = tc;
    w[18]    = attr[2];
    w[15]    = td;
    w[14]    = ep;
    w[13:12] = attr[1:0];
    w[9:0]   = len[9:0];
    return w;
  endfunction

  // Append the address DWs of a memory request
  function automatic void put_addr(tlp t, logic [63:0] a);
    if (a[63:32] != 0) begin
      t.dw.push_back(a[63:32]);
    end
    t.dw.push_back({a[31:2], 2'b00});
  endfunction

  // Memory write carrying bytes from a start address
  function automatic tlp make_mwr(logic [63:0] a, logic [7:0] bytes[$], logic [7:0] tag, logic [2:0] attr);
    tlp          t;
    int          lead;
    int          len;
    logic [3:0]  fbe;
    logic [3:0]  lbe;
    logic [31:0] word;
    int          tail;
    t    = new();
    lead = int'(a[1:0]);
    len  = (lead + bytes.size() + 3) / 4;
    tail = (lead + bytes.size()) % 4;
    fbe  = 4'hF << lead;
    lbe  = (tail == 0) ? 4'hF : (4'hF >> (4 - tail));
    if (len == 1) begin
      fbe = fbe & lbe;
      lbe = 4'h0;
    end
    t.dw.push_back(dw0((a[63:32] != 0) ? FMT_4DW_DATA : FMT_3DW_DATA, TYPE_MEM, attr, 3'd0, 0, 0, len));
    t.dw.push_back({16'h0100, tag, lbe, fbe});
    put_addr(t, a);
    for (int d = 0; d < len; d++) begin
      word = '0;
      for (int b = 0; b < 4; b++) begin
        int i;
        i = 4 * d + b - lead;
        if (i >= 0 && i < bytes.size()) begin
          word[8 * b +: 8] = bytes[i];
        end
      end
      t.dw.push_back(word);
    end
    return t;
  endfunction

  // Memory read of whole DWs with chosen byte enables
  function automatic tlp make_mrd(logic [63:0] a, int len_dw, logic [3:0] fbe, logic [3:0] lbe,
                                  logic [15:0] requester, logic [7:0] tag, logic [2:0] attr);
    tlp t;
    t = new();
    t.dw.push_back(dw0((a[63:32] != 0) ? FMT_4DW : FMT_3DW, TYPE_MEM, attr, 3'd0, 0, 0, len_dw));
    t.dw.push_back({requester, tag, lbe, fbe});
    put_addr(t, a);
    return t;
  endfunction

  // Completion with or without data
  function automatic tlp make_cpl(logic [15:0] completer, logic [2:0] status, int byte_count,
                                  logic [15:0] requester, logic [7:0] tag, logic [6:0] lower_addr,
                                  logic [31:0] data[$], bit ep = 0);
    tlp t;
    t = new();
    t.dw.push_back(dw0((data.size() > 0) ? FMT_3DW_DATA : FMT_3DW, TYPE_CPL, 3'd0, 3'd0, 0, ep, data.size()));
    t.dw.push_back({completer, status, 1'b0, 12'(byte_count)});
    t.dw.push_back({requester, tag, 1'b0, lower_addr});
    foreach (data[i]) begin
      t.dw.push_back(data[i]);
    end
    return t;
  endfunction

  // Message, routed to the root complex or local
  function automatic tlp make_msg(logic [7:0] code, logic [4:0] routing_type, logic [31:0] data[$]);
    tlp t;
    t = new();
    t.dw.push_back(dw0((data.size() > 0) ? FMT_4DW_DATA : FMT_4DW, routing_type, 3'd0, 3'd0, 0, 0, data.size()));
    t.dw.push_back({16'h0100, 8'h00, code});
    t.dw.push_back(32'd0);
    t.dw.push_back(32'd0);
    foreach (data[i]) begin
      t.dw.push_back(data[i]);
    end
    return t;
  endfunction

  // Any non-posted request with a 3DW header, for error cases
  function automatic tlp make_np(logic [2:0] f, logic [4:0] t5, logic [31:0] dw2, logic [7:0] tag,
                                 logic [31:0] data[$]);
    tlp t;
    t = new();
    t.dw.push_back(dw0(f, t5, 3'd0, 3'd0, 0, 0, (data.size() > 0) ? data.size() : 1));
    t.dw.push_back({16'h0100, tag, 4'h0, 4'hF});
    t.dw.push_back(dw2);
    foreach (data[i]) begin
      t.dw.push_back(data[i]);
    end
    return t;
  endfunction

endpackage
