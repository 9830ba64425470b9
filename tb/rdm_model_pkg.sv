// Reference model of rdm: commit check, descrambling, ACK/RI vectors and stream bank contents
package rdm_model_pkg;

  localparam int USERS = 8;
  localparam int SYMBOLS = 12;
  localparam int STORE_WORDS = 1536;
  localparam int STREAM_WORDS = 1024;
  localparam int WORD_LLRS = 12;
  localparam int GOLD_OFFSET = 1600;

  localparam int RESULT_NONE = 0;
  localparam int RESULT_ACCEPTED = 1;
  localparam int RESULT_REFUSED = 2;
  localparam int RESULT_DISCARDED = 3;

  localparam int POSITION_DATA = 0;
  localparam int POSITION_ACK = 1;
  localparam int POSITION_RI = 2;

  // Register offsets
  localparam int REG_ID = 'h000;
  localparam int REG_CELL = 'h004;
  localparam int REG_COMMIT = 'h008;
  localparam int REG_RESULT = 'h00C;
  localparam int REG_IRQ_STATUS = 'h010;
  localparam int REG_IRQ_ENABLE = 'h014;
  localparam int REG_USER_EN = 'h018;
  localparam int REG_USER_BASE = 'h100;
  localparam int REG_U_MOD = 'h00;
  localparam int REG_U_RNTI = 'h04;
  localparam int REG_U_ACK = 'h08;
  localparam int REG_U_RI = 'h0C;
  localparam int REG_U_CB0 = 'h10;
  localparam int REG_U_CB1 = 'h14;
  localparam bit [31:0] ID_VALUE = 32'h5244_4D01;

  // Status bits
  localparam int ST_DONE = 0;
  localparam int ST_OVERRUN = 1;
  localparam int ST_LATE_RELEASE = 2;
  localparam int ST_DROP = 3;
  localparam int ST_FORMAT = 4;
  localparam int ST_COMMIT_OK = 5;
  localparam int ST_COMMIT_REFUSED = 6;
  localparam int ST_COMMIT_DISCARDED = 7;

  // Sub-block interleaver column permutation, 3GPP TS 36.212, 5.1.4.1.1
  localparam int PERMUTATION[32] = '{0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
                                     1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31};

  // ACK and RI columns in the order of the coded symbols, 3GPP TS 36.212, 5.2.2.8
  localparam int ACK_COLUMNS[4] = '{2, 9, 8, 3};
  localparam int RI_COLUMNS[4] = '{1, 10, 7, 4};

  typedef struct packed {
    bit [4:0]  nprb;
    bit [1:0]  modulation;
    bit [1:0]  rv;
    bit [15:0] rnti;
    bit [10:0] q_ack;
    bit [1:0]  ack_kind;
    bit [10:0] q_ri;
    bit [1:0]  ri_kind;
    bit [12:0] k_plus;
    bit [2:0]  c;
    bit [2:0]  c_minus;
    bit [12:0] k_minus;
    bit [5:0]  f;
  } user_config_t;

  typedef struct packed {
    bit [8:0] cell_id;
    bit [3:0] subframe;
    bit [7:0] user_en;
    user_config_t [USERS-1:0] user;
  } cell_config_t;

  // Register map

  function automatic bit [31:0] register_mask(int address);
    int offset;
    if (address >= REG_USER_BASE && address < REG_USER_BASE + USERS * 'h20) begin
      offset = (address - REG_USER_BASE) % 'h20;
      case (offset)
        REG_U_MOD:  return 32'h0000_331F;
        REG_U_RNTI: return 32'h0000_FFFF;
        REG_U_ACK:  return 32'h0003_07FF;
        REG_U_RI:   return 32'h0003_07FF;
        REG_U_CB0:  return 32'h0077_1FFF;
        REG_U_CB1:  return 32'h003F_1FFF;
        default:    return 32'h0;
      endcase
    end
    case (address)
      REG_CELL:       return 32'h000F_01FF;
      REG_IRQ_ENABLE: return 32'h0000_00FF;
      REG_USER_EN:    return 32'h0000_00FF;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic bit is_config_register(int address);
    if (address == REG_CELL || address == REG_USER_EN)
      return 1;
    return address >= REG_USER_BASE && address < REG_USER_BASE + USERS * 'h20 &&
           (address % 'h20) < 'h18;
  endfunction

  function automatic bit [31:0] register_value(cell_config_t cfg, int address);
    user_config_t u;
    int user;
    if (address == REG_CELL)
      return {12'h0, cfg.subframe, 7'h0, cfg.cell_id};
    if (address == REG_USER_EN)
      return {24'h0, cfg.user_en};
    if (!is_config_register(address))
      return 32'h0;
    user = (address - REG_USER_BASE) / 'h20;
    u = cfg.user[user];
    case ((address - REG_USER_BASE) % 'h20)
      REG_U_MOD:  return {18'h0, u.rv, 2'h0, u.modulation, 3'h0, u.nprb};
      REG_U_RNTI: return {16'h0, u.rnti};
      REG_U_ACK:  return {14'h0, u.ack_kind, 5'h0, u.q_ack};
      REG_U_RI:   return {14'h0, u.ri_kind, 5'h0, u.q_ri};
      REG_U_CB0:  return {9'h0, u.c_minus, 1'b0, u.c, 3'h0, u.k_plus};
      REG_U_CB1:  return {10'h0, u.f, 3'h0, u.k_minus};
      default:    return 32'h0;
    endcase
  endfunction

  function automatic cell_config_t apply_register(cell_config_t cfg, int address, bit [31:0] value);
    int user;
    if (address == REG_CELL) begin
      cfg.cell_id = value[8:0];
      cfg.subframe = value[19:16];
    end else if (address == REG_USER_EN) begin
      cfg.user_en = value[7:0];
    end else if (is_config_register(address)) begin
      user = (address - REG_USER_BASE) / 'h20;
      case ((address - REG_USER_BASE) % 'h20)
        REG_U_MOD: begin
          cfg.user[user].nprb = value[4:0];
          cfg.user[user].modulation = value[9:8];
          cfg.user[user].rv = value[13:12];
        end
        REG_U_RNTI: cfg.user[user].rnti = value[15:0];
        REG_U_ACK: begin
          cfg.user[user].q_ack = value[10:0];
          cfg.user[user].ack_kind = value[17:16];
        end
        REG_U_RI: begin
          cfg.user[user].q_ri = value[10:0];
          cfg.user[user].ri_kind = value[17:16];
        end
        REG_U_CB0: begin
          cfg.user[user].k_plus = value[12:0];
          cfg.user[user].c = value[18:16];
          cfg.user[user].c_minus = value[22:20];
        end
        REG_U_CB1: begin
          cfg.user[user].k_minus = value[12:0];
          cfg.user[user].f = value[21:16];
        end
        default: ;
      endcase
    end
    return cfg;
  endfunction

  // Sizes

  function automatic int modulation_order(user_config_t u);
    return 2 * int'(u.modulation);
  endfunction

  function automatic int subcarriers(user_config_t u);
    return 12 * int'(u.nprb);
  endfunction

  function automatic int block_size(user_config_t u, int r);
    return (r < int'(u.c_minus)) ? int'(u.k_minus) : int'(u.k_plus);
  endfunction

  function automatic int interleaver_rows(int k);
    return (k + 4 + 31) / 32;
  endfunction

  function automatic int block_words(int k);
    return (32 * interleaver_rows(k) + WORD_LLRS - 1) / WORD_LLRS;
  endfunction

  function automatic int user_store_words(user_config_t u);
    return subcarriers(u) * modulation_order(u);
  endfunction

  function automatic int user_stream_words(user_config_t u);
    int words = 0;
    for (int r = 0; r < int'(u.c); r++)
      words += block_words(block_size(u, r));
    return words;
  endfunction

  function automatic int data_symbols(user_config_t u);
    return SYMBOLS * subcarriers(u) - int'(u.q_ri);
  endfunction

  function automatic int beats_per_block(user_config_t u);
    return subcarriers(u) * modulation_order(u) / 4;
  endfunction

  // Commit check

  function automatic int commit_check(cell_config_t cfg, output string reason);
    int store = 0;
    int stream = 0;
    reason = "";
    for (int user = 0; user < USERS; user++) begin
      user_config_t u;
      if (!cfg.user_en[user])
        continue;
      u = cfg.user[user];
      if (u.modulation == 0)
        reason = $sformatf("user %0d mod 0", user);
      else if (u.nprb == 0 || u.nprb > 25)
        reason = $sformatf("user %0d nprb %0d", user, u.nprb);
      else if (u.c == 0 || u.c > 4)
        reason = $sformatf("user %0d c %0d", user, u.c);
      else if (u.c_minus > u.c)
        reason = $sformatf("user %0d c_minus %0d over c %0d", user, u.c_minus, u.c);
      else if (int'(u.q_ack) > 48 * int'(u.nprb) || int'(u.q_ri) > 48 * int'(u.nprb))
        reason = $sformatf("user %0d q_ack %0d or q_ri %0d over 48 nprb", user, u.q_ack, u.q_ri);
      else begin
        for (int r = 0; r < int'(u.c); r++) begin
          int k = block_size(u, r);
          if (k < 40 || k > 6144 || k % 8 != 0)
            reason = $sformatf("user %0d block %0d K %0d", user, r, k);
        end
        if (reason == "" && int'(u.f) >= block_size(u, 0))
          reason = $sformatf("user %0d f %0d not below K %0d", user, u.f, block_size(u, 0));
        if (reason == "" && data_symbols(u) < int'(u.c))
          reason = $sformatf("user %0d G' below c", user);
      end
      if (reason != "")
        return RESULT_REFUSED;
      store += user_store_words(u);
      stream += user_stream_words(u);
    end
    if (store > STORE_WORDS) begin
      reason = $sformatf("%0d store words", store);
      return RESULT_REFUSED;
    end
    if (stream > STREAM_WORDS) begin
      reason = $sformatf("%0d stream words", stream);
      return RESULT_REFUSED;
    end
    return RESULT_ACCEPTED;
  endfunction

  // Gold scrambling, 3GPP TS 36.211, 7.2

  function automatic void gold_sequence(int unsigned c_init, int length, ref bit scrambling[]);
    bit x1[];
    bit x2[];
    x1 = new[length + GOLD_OFFSET + 31];
    x2 = new[length + GOLD_OFFSET + 31];
    x1[0] = 1;
    for (int n = 1; n < 31; n++)
      x1[n] = 0;
    for (int n = 0; n < 31; n++)
      x2[n] = c_init[n];
    for (int n = 0; n < length + GOLD_OFFSET; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    scrambling = new[length];
    for (int n = 0; n < length; n++)
      scrambling[n] = x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET];
  endfunction

  function automatic int unsigned scrambling_init(cell_config_t cfg, int user);
    return (int'(cfg.user[user].rnti) << 14) + (int'(cfg.subframe) << 9) + int'(cfg.cell_id);
  endfunction

  // LLR arithmetic

  function automatic int saturate(int value);
    if (value > 15)
      return 15;
    if (value < -15)
      return -15;
    return value;
  endfunction

  function automatic bit [4:0] llr_bits(int value);
    return value[4:0];
  endfunction

  function automatic int llr_value(bit [4:0] bits);
    return int'(signed'(bits));
  endfunction

  // Channel interleaver matrix, 3GPP TS 36.212, 5.2.2.8

  function automatic int control_rows(int q, int index);
    return (q > index) ? (q - index + 3) / 4 : 0;
  endfunction

  function automatic int position_kind(user_config_t u, int symbol, int row);
    int m = subcarriers(u);
    for (int t = 0; t < 4; t++) begin
      if (ACK_COLUMNS[t] == symbol && row >= m - control_rows(int'(u.q_ack), t))
        return POSITION_ACK;
      if (RI_COLUMNS[t] == symbol && row >= m - control_rows(int'(u.q_ri), t))
        return POSITION_RI;
    end
    return POSITION_DATA;
  endfunction

  // Rate matching, 3GPP TS 36.212, 5.1.4.1

  // Stream (0 to 2) and interleaver input position n of circular buffer index m
  function automatic void buffer_position(int k, int m, output int stream, output int n);
    int rows = interleaver_rows(k);
    int kpi = 32 * rows;
    int index;
    if (m < kpi) begin
      stream = 0;
      n = PERMUTATION[m / rows] + 32 * (m % rows);
    end else begin
      index = (m - kpi) / 2;
      if ((m - kpi) % 2 == 0) begin
        stream = 1;
        n = PERMUTATION[index / rows] + 32 * (index % rows);
      end else begin
        stream = 2;
        n = (PERMUTATION[index / rows] + 32 * (index % rows) + 1) % kpi;
      end
    end
  endfunction

  function automatic bit is_null(int k, int filler, int stream, int n);
    int dummy = 32 * interleaver_rows(k) - (k + 4);
    if (n < dummy)
      return 1;
    return stream < 2 && n < dummy + filler;
  endfunction

  function automatic int storage_offset(int k, int n);
    return (n % 32) * interleaver_rows(k) + n / 32;
  endfunction

  function automatic int start_index(int k, int rv);
    return interleaver_rows(k) * (24 * rv + 2);
  endfunction

  // Subframe model

  class subframe_model;
    cell_config_t cfg;
    byte llr_in[USERS][];
    byte llr_out[USERS][];
    bit [25:0] uci_beats[$];
    byte bank[3][STREAM_WORDS * WORD_LLRS];
    int block_base[USERS][4];
    int block_length[USERS][4];
    int used_words;

    function new(cell_config_t cfg);
      this.cfg = cfg;
      for (int user = 0; user < USERS; user++) begin
        if (cfg.user_en[user])
          llr_in[user] = new[SYMBOLS * user_store_words(cfg.user[user])];
      end
    endfunction

    function int symbol_llrs(int user);
      return user_store_words(cfg.user[user]);
    endfunction

    function int index_of(int user, int symbol, int row, int bit_index);
      int qm = modulation_order(cfg.user[user]);
      return (symbol * subcarriers(cfg.user[user]) + row) * qm + bit_index;
    endfunction

    function void descramble(int user);
      user_config_t u = cfg.user[user];
      int qm = modulation_order(u);
      int m = subcarriers(u);
      bit scrambling[];
      gold_sequence(scrambling_init(cfg, user), SYMBOLS * m * qm, scrambling);
      llr_out[user] = new[SYMBOLS * m * qm];
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        for (int row = 0; row < m; row++) begin
          int kind = position_kind(u, symbol, row);
          int vector_kind = (kind == POSITION_ACK) ? int'(u.ack_kind) : int'(u.ri_kind);
          for (int b = 0; b < qm; b++) begin
            int i = index_of(user, symbol, row, b);
            int value = (llr_in[user][i] == -16) ? -15 : int'(llr_in[user][i]);
            bit scramble = scrambling[i];
            if (kind != POSITION_DATA) begin
              if (b == 1 && vector_kind == 0)
                scramble = scrambling[i - 1];
              if (b >= 2 && vector_kind != 2)
                value = 0;
            end
            llr_out[user][i] = byte'(scramble ? -value : value);
          end
        end
      end
    endfunction

    function void push_vector(int user, int kind, int q, int columns[4]);
      user_config_t u = cfg.user[user];
      int qm = modulation_order(u);
      int m = subcarriers(u);
      int values[$];
      for (int k = 0; k < q; k++) begin
        int row = m - 1 - k / 4;
        int symbol = columns[k % 4];
        for (int b = 0; b < qm; b++)
          values.push_back(int'(llr_out[user][index_of(user, symbol, row, b)]));
      end
      while (values.size() % 4 != 0)
        values.push_back(0);
      for (int beat = 0; beat < values.size() / 4; beat++) begin
        bit [25:0] word;
        word[25] = (beat == values.size() / 4 - 1);
        word[24] = 1'b0;
        word[23] = kind[0];
        word[22:20] = user[2:0];
        for (int l = 0; l < 4; l++)
          word[5*l +: 5] = llr_bits(values[4 * beat + l]);
        uci_beats.push_back(word);
      end
    endfunction

    function int collect_user(int user, int base);
      user_config_t u = cfg.user[user];
      int qm = modulation_order(u);
      int m = subcarriers(u);
      int g_symbols = data_symbols(u);
      int c = int'(u.c);
      int gamma = g_symbols % c;
      int data[$];
      int start = 0;
      for (int row = 0; row < m; row++) begin
        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
          int kind = position_kind(u, symbol, row);
          if (kind == POSITION_RI)
            continue;
          for (int b = 0; b < qm; b++)
            data.push_back(kind == POSITION_ACK ? 0 : int'(llr_out[user][index_of(user, symbol, row, b)]));
        end
      end
      for (int r = 0; r < c; r++) begin
        int k = block_size(u, r);
        int filler = (r == 0) ? int'(u.f) : 0;
        int e = (r <= c - gamma - 1) ? qm * (g_symbols / c) : qm * ((g_symbols + c - 1) / c);
        int ncb = 96 * interleaver_rows(k);
        int k0 = start_index(k, int'(u.rv));
        int taken = 0;
        int j = 0;
        block_base[user][r] = base;
        block_length[user][r] = e;
        while (taken < e) begin
          int stream;
          int n;
          buffer_position(k, (k0 + j) % ncb, stream, n);
          j++;
          if (is_null(k, filler, stream, n))
            continue;
          begin
            int slot = base * WORD_LLRS + storage_offset(k, n);
            bank[stream][slot] = byte'(saturate(int'(bank[stream][slot]) + data[start + taken]));
          end
          taken++;
        end
        start += e;
        base += block_words(k);
      end
      return base;
    endfunction

    // Descrambled LLRs, ACK/RI beats and banks
    function void run();
      int base = 0;
      uci_beats.delete();
      for (int s = 0; s < 3; s++)
        for (int i = 0; i < STREAM_WORDS * WORD_LLRS; i++)
          bank[s][i] = 0;
      for (int user = 0; user < USERS; user++) begin
        if (!cfg.user_en[user])
          continue;
        descramble(user);
      end
      for (int user = 0; user < USERS; user++) begin
        if (!cfg.user_en[user])
          continue;
        if (cfg.user[user].q_ack != 0)
          push_vector(user, 0, int'(cfg.user[user].q_ack), ACK_COLUMNS);
        if (cfg.user[user].q_ri != 0)
          push_vector(user, 1, int'(cfg.user[user].q_ri), RI_COLUMNS);
      end
      for (int user = 0; user < USERS; user++) begin
        if (!cfg.user_en[user])
          continue;
        base = collect_user(user, base);
      end
      used_words = base;
    endfunction

    function bit [59:0] word(int stream, int address);
      bit [59:0] value;
      for (int s = 0; s < WORD_LLRS; s++)
        value[5*s +: 5] = llr_bits(int'(bank[stream][address * WORD_LLRS + s]));
      return value;
    endfunction

    // Block and position of one bank slot, for mismatch reports
    function string describe(int address, int slot);
      for (int user = 0; user < USERS; user++) begin
        if (!cfg.user_en[user])
          continue;
        for (int r = 0; r < int'(cfg.user[user].c); r++) begin
          int k = block_size(cfg.user[user], r);
          int rows = interleaver_rows(k);
          int offset = (address - block_base[user][r]) * WORD_LLRS + slot;
          int n;
          if (address < block_base[user][r] || address >= block_base[user][r] + block_words(k))
            continue;
          if (offset >= 32 * rows)
            return $sformatf("user %0d block %0d K %0d, padding after the block", user, r, k);
          n = 32 * (offset % rows) + offset / rows;
          return $sformatf("user %0d block %0d K %0d, n %0d (d_%0d)", user, r, k, n, n - (32 * rows - k - 4));
        end
      end
      return "outside every block";
    endfunction

    // Four LLRs of beat b of a user's block in one symbol
    function bit [19:0] beat_data(int user, int symbol, int beat);
      bit [19:0] value;
      int first = symbol * symbol_llrs(user) + 4 * beat;
      for (int l = 0; l < 4; l++)
        value[5*l +: 5] = llr_bits(int'(llr_in[user][first + l]));
      return value;
    endfunction
  endclass

  // Hand-worked cases

  function automatic int check_value(string what, int got, int expected);
    if (got != expected) begin
      $display("MODEL CHECK FAILED: %s is %0d, expected %0d", what, got, expected);
      return 1;
    end
    return 0;
  endfunction

  function automatic user_config_t make_user(int nprb, int modulation, int rv, int rnti, int k_plus, int c,
                                             int c_minus, int k_minus, int f);
    user_config_t u = '0;
    u.nprb = nprb;
    u.modulation = modulation;
    u.rv = rv;
    u.rnti = rnti;
    u.k_plus = k_plus;
    u.c = c;
    u.c_minus = c_minus;
    u.k_minus = k_minus;
    u.f = f;
    return u;
  endfunction

  // Slots (stream * 12288 + offset) that the first count LLRs of a block reach
  function automatic void walk_slots(int k, int filler, int rv, int count, ref int slots[$]);
    int taken = 0;
    int j = 0;
    int ncb = 96 * interleaver_rows(k);
    slots.delete();
    while (taken < count) begin
      int stream;
      int n;
      buffer_position(k, (start_index(k, rv) + j) % ncb, stream, n);
      j++;
      if (is_null(k, filler, stream, n))
        continue;
      slots.push_back(stream * STREAM_WORDS * WORD_LLRS + storage_offset(k, n));
      taken++;
    end
  endfunction

  function automatic int self_test();
    int errors = 0;
    int slots[$];
    bit scrambling[];
    string reason;
    cell_config_t cfg;
    subframe_model model;

    // Block geometry: K = 40 has R = 2, N_D = 20, d_0 at word 3, LLR 4
    errors += check_value("R of K 40", interleaver_rows(40), 2);
    errors += check_value("offset of d_0, K 40", storage_offset(40, 20), 40);
    errors += check_value("W of K 40", block_words(40), 6);
    errors += check_value("W of K 3072", block_words(3072), 259);
    errors += check_value("W of K 6144", block_words(6144), 515);
    errors += check_value("W of K 4032", block_words(4032), 339);
    errors += check_value("W of K 4928", block_words(4928), 414);
    errors += check_value("W of K 1344", block_words(1344), 115);
    errors += check_value("W of K 1536", block_words(1536), 131);
    errors += check_value("k0 of K 40 rv 2", start_index(40, 2), 100);

    // Walk from k0 = 4: v_4 is a dummy bit, then n = 40, 24, 56, dummy 4, then n = 36
    walk_slots(40, 0, 0, 4, slots);
    errors += check_value("K 40 rv 0 slot 0", slots[0], 17);
    errors += check_value("K 40 rv 0 slot 1", slots[1], 48);
    errors += check_value("K 40 rv 0 slot 2", slots[2], 49);
    errors += check_value("K 40 rv 0 slot 3", slots[3], 9);

    // Eight filler bits make n = 20 to 27 null in streams 0 and 1, so n = 24 is skipped
    walk_slots(40, 8, 0, 3, slots);
    errors += check_value("K 40 F 8 slot 0", slots[0], 17);
    errors += check_value("K 40 F 8 slot 1", slots[1], 49);
    errors += check_value("K 40 F 8 slot 2", slots[2], 9);

    // rv 2 starts at m = 100 in the interlaced parity: v_18 of both streams is null, v_19 is at n = 50 and 51
    walk_slots(40, 0, 2, 2, slots);
    errors += check_value("K 40 rv 2 slot 0", slots[0], 1 * 12288 + 37);
    errors += check_value("K 40 rv 2 slot 1", slots[1], 2 * 12288 + 39);

    // Parity 2 of v_1 sits at n = 33, offset 3
    begin
      int stream;
      int n;
      buffer_position(40, 64 + 3, stream, n);
      errors += check_value("K 40 m 67 stream", stream, 2);
      errors += check_value("K 40 m 67 n", n, 33);
    end

    // Gold scrambling: c_init = 0 leaves x2 at zero, so c is x1 alone
    gold_sequence(0, 8, scrambling);
    errors += check_value("c(0..7) for c_init 0", {24'h0, scrambling[0], scrambling[1], scrambling[2], scrambling[3],
                                                   scrambling[4], scrambling[5], scrambling[6], scrambling[7]},
                          'h02);
    gold_sequence(32'h1234_5678 & 32'h7FFF_FFFF, 16, scrambling);
    begin
      int packed_bits = 0;
      for (int n = 0; n < 16; n++)
        packed_bits = (packed_bits << 1) | scrambling[n];
      errors += check_value("c(0..15) for c_init 0x12345678", packed_bits, 'hD2E1);
    end

    // Descrambling of a data position follows c for c_init = 0x1234 * 2^14 + 3 * 2^9 + 17
    cfg = '0;
    cfg.cell_id = 17;
    cfg.subframe = 3;
    cfg.user_en = 8'h01;
    cfg.user[0] = make_user(1, 1, 0, 'h1234, 40, 1, 0, 0, 0);
    model = new(cfg);
    for (int i = 0; i < model.llr_in[0].size(); i++)
      model.llr_in[0][i] = (i % 2 == 0) ? 5 : -16;
    model.run();
    begin
      int packed_bits = 0;
      for (int i = 0; i < 16; i++) begin
        int expected = (i % 2 == 0) ? 5 : -15;
        packed_bits = (packed_bits << 1) | int'(model.llr_out[0][i] != expected);
        if (model.llr_out[0][i] != expected && model.llr_out[0][i] != -expected)
          errors += check_value($sformatf("descrambled LLR %0d", i), model.llr_out[0][i], expected);
      end
      errors += check_value("signs of c(0..15)", packed_bits, 'hA134);
    end

    // Capacities of the interface examples
    cfg = '0;
    cfg.user_en = 8'h01;
    cfg.user[0] = make_user(25, 2, 0, 1, 3072, 2, 0, 0, 0);
    errors += check_value("16QAM 25 PRBs 2 x 3072 store", user_store_words(cfg.user[0]), 1200);
    errors += check_value("16QAM 25 PRBs 2 x 3072 stream", user_stream_words(cfg.user[0]), 518);
    errors += check_value("16QAM 25 PRBs 2 x 3072 check", commit_check(cfg, reason), RESULT_ACCEPTED);
    cfg.user[0] = make_user(21, 3, 0, 1, 4032, 2, 1, 6144, 0);
    errors += check_value("64QAM 21 PRBs store", user_store_words(cfg.user[0]), 1512);
    errors += check_value("64QAM 21 PRBs stream", user_stream_words(cfg.user[0]), 854);
    errors += check_value("64QAM 21 PRBs check", commit_check(cfg, reason), RESULT_ACCEPTED);
    cfg.user[0] = make_user(25, 3, 0, 1, 3072, 1, 0, 0, 0);
    errors += check_value("64QAM 25 PRBs check", commit_check(cfg, reason), RESULT_REFUSED);
    cfg.user[0] = make_user(10, 1, 0, 1, 4928, 3, 0, 0, 0);
    errors += check_value("3 x 4928 check", commit_check(cfg, reason), RESULT_REFUSED);
    cfg.user[0] = make_user(10, 1, 0, 1, 0, 2, 2, 1024, 0);
    errors += check_value("unused k_plus check", commit_check(cfg, reason), RESULT_ACCEPTED);
    cfg.user[0] = make_user(1, 1, 0, 1, 40, 1, 0, 0, 40);
    errors += check_value("f equal to K check", commit_check(cfg, reason), RESULT_REFUSED);

    // Code block split: G' = 1 PRB x 144 - 44 = 100 over three blocks gives 33, 33, 34 symbols
    cfg = '0;
    cfg.user_en = 8'h01;
    cfg.user[0] = make_user(1, 1, 0, 1, 40, 3, 0, 0, 0);
    cfg.user[0].q_ri = 44;
    model = new(cfg);
    model.run();
    errors += check_value("E_0", model.block_length[0][0], 66);
    errors += check_value("E_1", model.block_length[0][1], 66);
    errors += check_value("E_2", model.block_length[0][2], 68);
    errors += check_value("block 2 base", model.block_base[0][2], 12);

    // 16QAM two-bit ACK, Q'ACK = 6: symbols k in rows 11, 11, 11, 11, 10, 10 of columns 2, 9, 8, 3, 2, 9.
    // Each position carries k + 1 on all four bits; kind 1 keeps bits 0 and 1 and zeroes the rest.
    cfg = '0;
    cfg.user_en = 8'h01;
    cfg.user[0] = make_user(1, 2, 0, 0, 40, 1, 0, 0, 0);
    cfg.user[0].q_ack = 6;
    cfg.user[0].ack_kind = 1;
    model = new(cfg);
    begin
      int rows[6] = '{11, 11, 11, 11, 10, 10};
      int columns[6] = '{2, 9, 8, 3, 2, 9};
      for (int k = 0; k < 6; k++)
        for (int b = 0; b < 4; b++)
          model.llr_in[0][model.index_of(0, columns[k], rows[k], b)] = byte'(k + 1);
      model.run();
      errors += check_value("ACK beats", model.uci_beats.size(), 6);
      for (int k = 0; k < 6 && k < model.uci_beats.size(); k++) begin
        bit [25:0] beat = model.uci_beats[k];
        errors += check_value($sformatf("ACK beat %0d LLR 0", k), llr_value(beat[4:0]) * llr_value(beat[4:0]),
                              (k + 1) * (k + 1));
        errors += check_value($sformatf("ACK beat %0d LLR 1", k), llr_value(beat[9:5]) * llr_value(beat[9:5]),
                              (k + 1) * (k + 1));
        errors += check_value($sformatf("ACK beat %0d LLRs 2, 3", k), int'(beat[19:10]), 0);
        errors += check_value($sformatf("ACK beat %0d last", k), int'(beat[25]), int'(k == 5));
        errors += check_value($sformatf("ACK beat %0d tuser", k), int'(beat[24:20]), 0);
      end
    end

    // One-bit placeholders: bit 1 takes the scrambling bit of bit 0, so both come out with one sign
    cfg.user[0].ack_kind = 0;
    cfg.user[0].rnti = 16'h1D3;
    model = new(cfg);
    for (int i = 0; i < model.llr_in[0].size(); i++)
      model.llr_in[0][i] = 7;
    model.run();
    for (int k = 0; k < model.uci_beats.size(); k++)
      errors += check_value($sformatf("one-bit ACK beat %0d y placeholder", k),
                            int'(model.uci_beats[k][4:0] == model.uci_beats[k][9:5]), 1);

    // Repetition saturates at +15: K = 40 with 1 PRB 16QAM sends 576 LLRs of +15 into 132 positions
    cfg = '0;
    cfg.user_en = 8'h01;
    cfg.user[0] = make_user(1, 2, 0, 0, 40, 1, 0, 0, 0);
    model = new(cfg);
    for (int i = 0; i < model.llr_in[0].size(); i++)
      model.llr_in[0][i] = 15;
    model.descramble(0);
    for (int i = 0; i < model.llr_in[0].size(); i++)
      model.llr_in[0][i] = model.llr_out[0][i];
    model.run();
    errors += check_value("saturated d_0", model.bank[0][40], 15);
    errors += check_value("dummy position", model.bank[0][0], 0);
    errors += check_value("used words", model.used_words, 6);

    if (errors == 0)
      $display("MODEL CHECK PASSED");
    return errors;
  endfunction

endpackage
