package uge_ref_pkg;

  localparam int STATIONS = 16;
  localparam int TONES = 256;
  localparam int MAX_BEATS = 192;
  localparam int COUNTER_MAX = 16'hFFFF;

  // REGISTER ADDRESSES
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] ENABLE = 8'h08;
  localparam logic [7:0] GROUP_SIZE = 8'h0C;
  localparam logic [7:0] THRESHOLD = 8'h10;
  localparam logic [7:0] WINDOW = 8'h14;
  localparam logic [7:0] PRIORITY_LO = 8'h18;
  localparam logic [7:0] PRIORITY_HI = 8'h1C;
  localparam logic [7:0] REFUSED_STARTS = 8'h20;
  localparam logic [7:0] SHORT_REPORTS = 8'h24;
  localparam logic [7:0] LONG_REPORTS = 8'h28;
  localparam logic [7:0] ORPHAN_BEATS = 8'h2C;
  localparam logic [7:0] SWEEPS = 8'h30;
  localparam logic [7:0] ORTH0 = 8'h40;
  localparam logic [7:0] NORM0 = 8'h60;

  // STATUS BITS
  localparam int BUSY = 0;
  localparam int FILL = 1;
  localparam int CORE_RESET = 2;
  localparam int REPORT_OPEN = 3;
  localparam int START_CANCELLED = 8;

  // AHB TRANSFER
  localparam bit OKAY = 1'b0;
  localparam bit ERROR = 1'b1;
  localparam int TRACE_CYCLES = 8;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    bit          done;
    bit          aborted;
    int          wait_cycles;
    bit          cancel;                          // withdrawn if the transfer before it gets ERROR
    bit          cancelled;
    bit          response;
    int          cycles;                          // data phase length in hclk cycles
    logic [TRACE_CYCLES-1:0] ready_trace;         // hreadyout in each data phase cycle, first in bit 0
    logic [TRACE_CYCLES-1:0] response_trace;
    logic [TRACE_CYCLES-1:0][31:0] rdata_trace;
  } transfer_t;

  function automatic transfer_t write_op(logic [7:0] address, logic [31:0] data);
    transfer_t op;
    op.write = 1'b1;
    op.address = address;
    op.data = data;
    op.done = 1'b0;
    op.aborted = 1'b0;
    op.wait_cycles = 0;
    op.cancel = 1'b0;
    op.cancelled = 1'b0;
    op.response = OKAY;
    op.cycles = 0;
    op.ready_trace = '0;
    op.response_trace = '0;
    op.rdata_trace = '0;
    return op;
  endfunction

  function automatic transfer_t read_op(logic [7:0] address);
    transfer_t op;
    op = write_op(address, '0);
    op.write = 1'b0;
    return op;
  endfunction

  // SETTINGS IMAGE
  typedef struct {
    logic [31:0] enable;
    logic [31:0] group_size;
    logic [31:0] threshold;
    logic [31:0] window;
    logic [31:0] priority_lo;
    logic [31:0] priority_hi;
  } settings_t;

  function automatic settings_t reset_settings();
    settings_t settings;
    settings.enable = 32'h0000;
    settings.group_size = 32'd3;
    settings.threshold = 32'h1000;
    settings.window = 32'd8;
    settings.priority_lo = 32'h76543210;
    settings.priority_hi = 32'hFEDCBA98;
    return settings;
  endfunction

  // Fields as they read back; bits outside the fields are not compared.
  function automatic logic [31:0] field_mask(logic [7:0] address);
    case (address)
      ENABLE: return 32'h0000FFFF;
      GROUP_SIZE: return 32'h00000003;
      THRESHOLD: return 32'h0000FFFF;
      WINDOW: return 32'h0000000F;
      PRIORITY_LO, PRIORITY_HI: return 32'hFFFFFFFF;
      default: return 32'h0;
    endcase
  endfunction

  // SINE TABLE
  function automatic int sine(int k);
    real value;
    value = 1024.0 * $sin((k + 0.5) * 3.141592653589793 / 256.0);
    sine = $rtoi($floor(value + 0.5));
    if (sine > 1023)
      sine = 1023;
  endfunction

  // ROUNDED PRODUCTS
  function automatic int r10(int a, int b);
    return (a * b + 512) >>> 10;
  endfunction

  function automatic logic [7:0] out_value(int c, int m);
    int magnitude;
    magnitude = ((c < 0 ? -c : c) * m + 4096) >>> 13;
    if (magnitude > 127)
      magnitude = 127;
    return 8'(c < 0 ? -magnitude : magnitude);
  endfunction

  function automatic void phase(int p, output int cosine, output int sinus);
    int k;
    k = p & 127;
    case (p >> 7)
      0: begin cosine = sine(127 - k); sinus = sine(k); end
      1: begin cosine = -sine(k); sinus = sine(127 - k); end
      2: begin cosine = -sine(127 - k); sinus = -sine(k); end
      default: begin cosine = sine(k); sinus = -sine(127 - k); end
    endcase
  endfunction

  // STEERING VECTOR
  function automatic logic [63:0] decompress(logic [47:0] record);
    int phi [3];
    int psi21, psi31, psi41;
    int m [4];
    int m34;
    int cosine, sinus;
    int real_part;
    logic [63:0] vector;

    phi[0] = int'(record[8:0]);
    phi[1] = int'(record[17:9]);
    phi[2] = int'(record[26:18]);
    psi21 = int'(record[33:27]);
    psi31 = int'(record[40:34]);
    psi41 = int'(record[47:41]);

    m34 = r10(sine(127 - psi31), sine(127 - psi41));
    m[0] = r10(sine(127 - psi21), m34);
    m[1] = r10(sine(psi21), m34);
    m[2] = r10(sine(psi31), sine(127 - psi41));
    m[3] = sine(psi41);

    vector = '0;
    for (int e = 0; e < 3; e++) begin
      phase(phi[e], cosine, sinus);
      vector[16*e +: 8] = out_value(cosine, m[e]);
      vector[16*e+8 +: 8] = out_value(sinus, m[e]);
    end
    real_part = (m[3] + 4) >>> 3;
    if (real_part > 127)
      real_part = 127;
    vector[55:48] = 8'(real_part);
    return vector;
  endfunction

  // WINDOW
  function automatic longint window_value(longint x, int shift);
    longint shifted;
    if (shift > 11)
      shift = 11;
    shifted = x >>> shift;
    if (shifted > 32767)
      shifted = 32767;
    if (shifted < -32768)
      shifted = -32768;
    return shifted;
  endfunction

  function automatic int cross_index(int i, int j);
    return i * (2 * STATIONS - i - 1) / 2 + (j - i - 1);
  endfunction

  function automatic int saturate(int count);
    return count >= COUNTER_MAX ? COUNTER_MAX : count + 1;
  endfunction

  // SWEEP RESULT
  class sweep_result;
    logic [16:0] masks [$];                // {grp_last, grp_mask}
    logic [31:0] orth [4];
    logic [31:0] norm [8];

    function bit same(sweep_result other);
      if (other.masks.size() != masks.size())
        return 0;
      foreach (masks[k])
        if (masks[k] != other.masks[k])
          return 0;
      foreach (orth[k])
        if (orth[k] != other.orth[k] || norm[2*k] != other.norm[2*k] || norm[2*k+1] != other.norm[2*k+1])
          return 0;
      return 1;
    endfunction
  endclass

  // CORE MODEL
  class uge_model;
    logic [63:0] vectors [STATIONS][TONES];
    int short_reports;
    int long_reports;
    int orphan_beats;
    bit open;
    bit dropping;
    int station;
    int tones;
    int received;
    logic [63:0] data [MAX_BEATS];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (vectors[s, t])
        vectors[s][t] = '0;
      short_reports = 0;
      long_reports = 0;
      orphan_beats = 0;
      open = 0;
      dropping = 0;
      station = 0;
      tones = 0;
      received = 0;
    endfunction

    function bit idle();
      return !open && !dropping;
    endfunction

    function void write_tones(int complete);
      logic [48*TONES-1:0] stream;
      stream = '0;
      for (int i = 0; i < received; i++)
        stream[64*i +: 64] = data[i];
      for (int t = 0; t < TONES; t++)
        vectors[station][t] = t < complete ? decompress(stream[48*t +: 48]) : '0;
      open = 0;
    endfunction

    function void close_short();
      int complete;
      short_reports = saturate(short_reports);
      complete = 64 * received / 48;
      write_tones(complete < tones ? complete : tones);
    endfunction

    function void receive(logic [63:0] tdata, logic [12:0] tuser, logic tlast);
      if (tuser[12]) begin
        if (open)
          close_short();
        dropping = 0;
        open = 1;
        station = int'(tuser[3:0]);
        tones = int'(tuser[11:4]) + 1;
        received = 0;
      end else if (!open) begin
        if (dropping) begin
          if (tlast)
            dropping = 0;
        end else begin
          orphan_beats = saturate(orphan_beats);
        end
        return;
      end

      data[received] = tdata;
      received++;
      if (received == (3 * tones + 3) / 4) begin
        write_tones(tones);
        if (!tlast) begin
          long_reports = saturate(long_reports);
          dropping = 1;
        end
      end else if (tlast) begin
        close_short();
      end
    endfunction

    function longint element(logic [63:0] vector, int e, bit quadrature);
      return longint'($signed(vector[16*e + (quadrature ? 8 : 0) +: 8]));
    endfunction

    function sweep_result sweep(settings_t settings);
      sweep_result result;
      longint re [STATIONS][STATIONS];
      longint im [STATIONS][STATIONS];
      longint norm_window [STATIONS];
      bit orthogonal [STATIONS][STATIONS];
      bit placed [STATIONS];
      int slots [STATIONS];
      int members [$];
      int shift;
      int largest;
      longint left, right, wr, wi;
      logic [15:0] mask;

      result = new();
      shift = int'(settings.window[3:0]);
      largest = int'(settings.group_size[1:0]) + 1;

      // Correlations
      for (int i = 0; i < STATIONS; i++)
        for (int j = i; j < STATIONS; j++) begin
          re[i][j] = 0;
          im[i][j] = 0;
          for (int t = 0; t < TONES; t++) begin
            if (vectors[i][t] == '0 || vectors[j][t] == '0)
              continue;
            for (int e = 0; e < 4; e++) begin
              re[i][j] += element(vectors[i][t], e, 0) * element(vectors[j][t], e, 0)
                        + element(vectors[i][t], e, 1) * element(vectors[j][t], e, 1);
              im[i][j] += element(vectors[i][t], e, 0) * element(vectors[j][t], e, 1)
                        - element(vectors[i][t], e, 1) * element(vectors[j][t], e, 0);
            end
          end
        end

      // Norms and orthogonality
      for (int s = 0; s < STATIONS; s++) begin
        norm_window[s] = window_value(re[s][s], shift);
        result.norm[s / 2][16 * (s % 2) +: 16] = 16'(norm_window[s]);
      end
      foreach (result.orth[k])
        result.orth[k] = '0;
      for (int i = 0; i < STATIONS; i++)
        for (int j = i + 1; j < STATIONS; j++) begin
          wr = window_value(re[i][j], shift);
          wi = window_value(im[i][j], shift);
          left = (wr * wr + wi * wi) << 16;
          right = longint'(settings.threshold[15:0]) * norm_window[i] * norm_window[j];
          orthogonal[i][j] = left <= right;
          orthogonal[j][i] = orthogonal[i][j];
          result.orth[cross_index(i, j) / 32][cross_index(i, j) % 32] = orthogonal[i][j];
        end

      // Groups
      for (int s = 0; s < 8; s++) begin
        slots[s] = int'(settings.priority_lo[4*s +: 4]);
        slots[s + 8] = int'(settings.priority_hi[4*s +: 4]);
      end
      foreach (placed[s])
        placed[s] = 0;
      for (int index = 0; index < STATIONS; index++) begin
        if (!settings.enable[slots[index]] || placed[slots[index]])
          continue;
        members = {slots[index]};
        placed[slots[index]] = 1;
        for (int later = index + 1; later < STATIONS && members.size() < largest; later++) begin
          bit joins;
          if (!settings.enable[slots[later]] || placed[slots[later]])
            continue;
          joins = 1;
          foreach (members[m])
            if (!orthogonal[members[m]][slots[later]])
              joins = 0;
          if (joins) begin
            members.push_back(slots[later]);
            placed[slots[later]] = 1;
          end
        end
        mask = '0;
        foreach (members[m])
          mask[members[m]] = 1'b1;
        result.masks.push_back({1'b0, mask});
      end
      if (result.masks.size() == 0)
        result.masks.push_back(17'h0);
      result.masks[result.masks.size() - 1][16] = 1'b1;
      return result;
    endfunction
  endclass

endpackage
