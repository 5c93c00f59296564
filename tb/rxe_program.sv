// Instruction, descriptor and report encodings of rxe
package rxe_program_pkg;

  // Opcodes
  localparam int OP_CMP   = 0;
  localparam int OP_STAR  = 1;
  localparam int OP_STARX = 2;
  localparam int OP_PLUSX = 3;
  localparam int OP_OPT   = 4;
  localparam int OP_OPTX  = 5;
  localparam int OP_ORS   = 6;
  localparam int OP_OR    = 7;
  localparam int OP_ORX   = 8;
  localparam int OP_E_REP = 9;
  localparam int OP_E_OR  = 10;
  localparam int OP_MATCH = 11;
  localparam int OP_CMPR  = 12;
  localparam int OP_ORR   = 13;

  // Flag bits of the flags argument
  localparam int F_C  = 1;
  localparam int F_N  = 2;
  localparam int F_P  = 4;
  localparam int F_K0 = 8;
  localparam int F_K1 = 16;

  // Report status
  localparam int ST_MATCH    = 0;
  localparam int ST_NO_MATCH = 1;
  localparam int ST_OVERFLOW = 2;
  localparam int ST_ABORTED  = 3;

  localparam int UNSET = 1023;

  // Raw instruction word
  function automatic logic [63:0] instr(int op, int flags, int len, int tgt, logic [31:0] chars);
    logic [63:0] word;
    word = '0;
    word[63:60] = op[3:0];
    word[59] = (flags & F_C) != 0;
    word[58] = (flags & F_N) != 0;
    word[57:55] = len[2:0];
    word[54] = (flags & F_P) != 0;
    word[53] = (flags & F_K0) != 0;
    word[52] = (flags & F_K1) != 0;
    word[51:42] = tgt[9:0];
    word[31:0] = chars;
    return word;
  endfunction

  // Up to four operand characters, c0 first
  function automatic logic [31:0] pack_chars(string text);
    logic [31:0] chars;
    chars = '0;
    for (int i = 0; i < text.len() && i < 4; i++) begin
      chars[8*i +: 8] = text[i];
    end
    return chars;
  endfunction

  // Instruction with its operand given as text; len follows the text
  function automatic logic [63:0] ins(int op, string text, int tgt = 0, int flags = 0);
    return instr(op, flags, text.len(), tgt, pack_chars(text));
  endfunction

  // Range instruction: c0 to c1, plus c2 when extra is given
  function automatic logic [63:0] char_range(int op, byte low, byte high, int tgt = 0,
                                             int flags = 0, int extra = -1);
    logic [31:0] chars;
    chars = {8'h00, 8'h00, high, low};
    if (extra >= 0) begin
      chars[23:16] = extra[7:0];
    end
    return instr(op, flags, (extra >= 0) ? 3 : 2, tgt, chars);
  endfunction

  // MATCH with its pattern ID in the target field
  function automatic logic [63:0] match(string text, int pid, int flags = 0);
    logic [63:0] word;
    word = instr(OP_MATCH, flags, text.len(), 0, pack_chars(text));
    word[51:38] = pid[13:0];
    return word;
  endfunction

  function automatic logic [63:0] descriptor(int id, int window, int pc, int start, int length,
                                             int budget);
    logic [63:0] desc;
    desc = '0;
    desc[63:56] = id[7:0];
    desc[55:51] = window[4:0];
    desc[50:42] = pc[8:0];
    desc[41:33] = start[8:0];
    desc[32:23] = length[9:0];
    desc[22:7] = budget[15:0];
    return desc;
  endfunction

  function automatic logic [63:0] report(int id, int status, int pid = 0, int start = 0,
                                         int stop = 0, int capture0 = UNSET,
                                         int capture1 = UNSET);
    logic [63:0] word;
    word = '0;
    word[63:56] = id[7:0];
    word[55:54] = status[1:0];
    if (status == ST_MATCH) begin
      word[53:40] = pid[13:0];
      word[39:31] = start[8:0];
      word[30:21] = stop[9:0];
      word[20:11] = capture0[9:0];
      word[10:1] = capture1[9:0];
    end
    return word;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      2'd0: return "match";
      2'd1: return "no match";
      2'd2: return "overflow";
      default: return "aborted";
    endcase
  endfunction

  function automatic string report_text(logic [63:0] word);
    if (word[55:54] != 2'd0) begin
      return $sformatf("id %0d %s (raw %h)", word[63:56], status_name(word[55:54]), word);
    end
    return $sformatf("id %0d match pid %0d start %0d end %0d cap0 %0d cap1 %0d (raw %h)",
                     word[63:56], word[53:40], word[39:31], word[30:21], word[20:11],
                     word[10:1], word);
  endfunction

  // Descriptor fields
  function automatic int desc_id(logic [63:0] desc);
    return int'(desc[63:56]);
  endfunction

  function automatic int desc_window(logic [63:0] desc);
    return int'(desc[55:51]);
  endfunction

  // Bytes as stored in a payload row: byte i in bits 8i+7:8i
  function automatic logic [255:0] row_from_text(string text, int first);
    logic [255:0] row;
    row = '0;
    for (int i = 0; i < 32; i++) begin
      if (first + i < text.len()) begin
        row[8*i +: 8] = text[first + i];
      end
    end
    return row;
  endfunction

endpackage
