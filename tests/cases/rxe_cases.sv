// Directed cases of rxe with hand-derived reports
package rxe_cases_pkg;
  import rxe_program_pkg::*;

  class rxe_case;
    string       name;
    string       group;
    logic [63:0] code [$];
    string       text;
    int          start;
    int          length;
    int          budget;
    logic [63:0] expected;

    function new(string group, string name, string text, int start, int length,
                 int budget = 2000);
      this.group = group;
      this.name = name;
      this.text = text;
      this.start = start;
      this.length = length;
      this.budget = budget;
    endfunction
  endclass

  class rxe_case_book;
    rxe_case cases [$];
    local rxe_case last;

    local function void add(string group, string name, string text, int start, int length,
                            int budget = 2000);
      last = new(group, name, text, start, length, budget);
      cases.push_back(last);
    endfunction

    local function void code(logic [63:0] word);
      last.code.push_back(word);
    endfunction

    // Same program as the case before, on another payload
    local function void again(string name, string text, int start, int length,
                              int budget = 2000);
      rxe_case previous;
      previous = last;
      add(previous.group, name, text, start, length, budget);
      last.code = previous.code;
    endfunction

    local function void expect_match(int pid, int start, int stop, int capture0 = UNSET,
                                     int capture1 = UNSET);
      last.expected = report(0, ST_MATCH, pid, start, stop, capture0, capture1);
    endfunction

    local function void expect_status(int status);
      last.expected = report(0, status);
    endfunction

    // Nine E_REP pushes fit only when D is 9 or more
    local function void expect_nine_repeats(int depth);
      if (depth >= 9) begin
        expect_match(5, 0, 28);
      end else begin
        expect_status(ST_OVERFLOW);
      end
    endfunction

    local function string repeat_text(string unit, int count);
      string text;
      text = "";
      for (int i = 0; i < count; i++) begin
        text = {text, unit};
      end
      return text;
    endfunction

    function void build(int depth);
      string text;
      string outcome;

      // Example of the specification
      add("smoke", "example ab then c", "xxabcx", 0, 6);
      code(ins(OP_CMP, "ab"));
      code(match("c", 7));
      expect_match(7, 2, 5);

      // Repetition
      add("smoke", "star ab*c", "xabbbcx", 0, 7);
      code(ins(OP_CMP, "a"));
      code(ins(OP_STAR, "b"));
      code(match("c", 1));
      expect_match(1, 1, 6);

      add("smoke", "opt colou?r", "the color", 0, 9);
      code(ins(OP_CMP, "colo"));
      code(ins(OP_OPT, "u"));
      code(match("r", 2));
      expect_match(2, 4, 9);

      add("smoke", "starx (ab)*c", "ababc", 0, 5);
      code(ins(OP_STARX, "", 3));
      code(ins(OP_CMP, "ab"));
      code(ins(OP_E_REP, "", -2));
      code(match("c", 3));
      expect_match(3, 0, 5);

      // R5: the restart point stays in the context, so a PLUSX loop pushes once per pass
      // and never re-enters multi-lane mode at its head.
      text = {repeat_text("abc", 9), "d"};
      outcome = (depth >= 9) ? "match" : "overflow";
      add("review", $sformatf("R5 (abc)+d on nine repeats, operand in PLUSX, %s at D %0d", outcome,
                              depth), text, 0, 28);
      code(ins(OP_PLUSX, "abc"));
      code(ins(OP_E_REP, "", -1, F_P));
      code(match("d", 5));
      expect_nine_repeats(depth);

      add("review", $sformatf("R5 (abc)+d on nine repeats, body after PLUSX, %s at D %0d", outcome,
                              depth), text, 0, 28);
      code(ins(OP_PLUSX, ""));
      code(ins(OP_CMP, "abc"));
      code(ins(OP_E_REP, "", -2, F_P));
      code(match("d", 5));
      expect_nine_repeats(depth);

      // D-1 passes fill D-1 entries. A restart point pushed at each pass would need 2(D-1)
      // and overflow.
      text = {repeat_text("abc", depth - 1), "d"};
      add("review", $sformatf("R5 (abc)+d on D-1 repeats, operand in PLUSX, %0d pushes at D %0d",
                              depth - 1, depth), text, 0, 3 * depth - 2);
      code(ins(OP_PLUSX, "abc"));
      code(ins(OP_E_REP, "", -1, F_P));
      code(match("d", 5));
      expect_match(5, 0, 3 * depth - 2);

      add("review", $sformatf("R5 (abc)+d on D-1 repeats, body after PLUSX, %0d pushes at D %0d",
                              depth - 1, depth), text, 0, 3 * depth - 2);
      code(ins(OP_PLUSX, ""));
      code(ins(OP_CMP, "abc"));
      code(ins(OP_E_REP, "", -2, F_P));
      code(match("d", 5));
      expect_match(5, 0, 3 * depth - 2);

      add("smoke", "optx x(yz)?w skipped", "axw", 0, 3);
      code(ins(OP_CMP, "x"));
      code(ins(OP_OPTX, "", 2));
      code(ins(OP_CMP, "yz"));
      code(match("w", 6));
      expect_match(6, 1, 3);
      again("optx x(yz)?w taken", "axyzw", 0, 5);
      expect_match(6, 1, 5);

      // Reference paper's second example
      add("review", "R5 (abc|pqrst|vwxyz)d second alternative", "xxpqrstd", 0, 8);
      code(ins(OP_ORS, ""));
      code(ins(OP_OR, "abc", 5));
      code(ins(OP_ORX, "pqrs", 2));
      code(ins(OP_E_OR, "t", 3));
      code(ins(OP_CMP, "vwxy"));
      code(ins(OP_E_OR, "z", 1));
      code(match("d", 9));
      expect_match(9, 2, 8);
      again("R5 (abc|pqrst|vwxyz)d first alternative", "abcd", 0, 4);
      expect_match(9, 0, 4);
      again("R5 (abc|pqrst|vwxyz)d last alternative", "..vwxyzd", 0, 8);
      expect_match(9, 2, 8);
      again("R5 (abc|pqrst|vwxyz)d none", "pqrsXd", 0, 6);
      expect_status(ST_NO_MATCH);

      add("smoke", "or backtrack (a|ab)c", "abc", 0, 3);
      code(ins(OP_ORS, ""));
      code(ins(OP_OR, "a", 2));
      code(ins(OP_E_OR, "ab", 1));
      code(match("c", 10));
      expect_match(10, 0, 3);

      // Ranges and classes
      add("smoke", "orr x([0-9]|q) range", "ax7", 0, 3);
      code(ins(OP_CMP, "x"));
      code(ins(OP_ORS, ""));
      code(char_range(OP_ORR, "0", "9", 2));
      code(ins(OP_E_OR, "q", 1));
      code(match("", 11));
      expect_match(11, 1, 3);
      again("orr x([0-9]|q) last alternative", "axq", 0, 3);
      expect_match(11, 1, 3);
      again("orr x([0-9]|q) none", "axz", 0, 3);
      expect_status(ST_NO_MATCH);

      add("smoke", "cmpr negated [^a-f]", "abcxdz", 0, 6);
      code(char_range(OP_CMPR, "a", "f", 0, F_C | F_N));
      code(match("", 12));
      expect_match(12, 3, 4);

      add("smoke", "cmpr class with third character [0-9_]", "ab_c", 0, 4);
      code(char_range(OP_CMPR, "0", "9", 0, F_C, "_"));
      code(match("", 13));
      expect_match(13, 2, 3);

      add("smoke", "cmpr plain acts as class [0-9]", "ab5c", 0, 4);
      code(char_range(OP_CMPR, "0", "9"));
      code(match("", 14));
      expect_match(14, 2, 3);

      add("smoke", "cmpr look-ahead a(?![b-c])", "abacad", 0, 6);
      code(ins(OP_CMP, "a"));
      code(char_range(OP_CMPR, "b", "c", 0, F_N));
      code(match("", 15));
      expect_match(15, 4, 5);

      add("smoke", "look-ahead class a(?![bc])", "abacad", 0, 6);
      code(ins(OP_CMP, "a"));
      code(ins(OP_CMP, "bc", 0, F_N));
      code(match("", 4));
      expect_match(4, 4, 5);
      again("look-ahead class at the end of the data", "xa", 0, 2);
      expect_status(ST_NO_MATCH);

      add("smoke", "class [xyz][xyz]*", "aazyxb", 0, 6);
      code(ins(OP_CMP, "xyz", 0, F_C));
      code(ins(OP_STAR, "xyz", 0, F_C));
      code(match("", 16));
      expect_match(16, 2, 5);

      add("smoke", "negated class k[^;]*;", "k12;x", 0, 5);
      code(ins(OP_CMP, "k"));
      code(ins(OP_STAR, ";", 0, F_C | F_N));
      code(match(";", 17));
      expect_match(17, 0, 4);

      // Captures
      add("smoke", "captures a(b+)c", "xabbbc", 0, 6);
      code(ins(OP_CMP, "a"));
      code(ins(OP_CMP, "b", 0, F_K0));
      code(ins(OP_STAR, "b", 0, F_K1));
      code(match("c", 18));
      expect_match(18, 1, 6, 2, 5);

      add("smoke", "captures on MATCH", "xxabc", 0, 5);
      code(ins(OP_CMP, "a"));
      code(match("bc", 19, F_K0 | F_K1));
      expect_match(19, 2, 5, 3, 5);

      // A choice point keeps the captures of its own offset: b* ends at 3 on the path that matches
      add("smoke", "captures restored from the stack", "abbbc", 0, 5);
      code(ins(OP_CMP, "a", 0, F_K0));
      code(ins(OP_STAR, "b", 0, F_K1));
      code(match("bc", 20));
      expect_match(20, 0, 5, 0, 3);

      add("smoke", "captures of an undone iteration x(a*)ab", "xaab", 0, 4);
      code(ins(OP_CMP, "x"));
      code(ins(OP_STAR, "a", 0, F_K1));
      code(match("ab", 33));
      expect_match(33, 0, 4, UNSET, 2);

      add("smoke", "captures of a failed alternative (ab|a)bc", "abc", 0, 3);
      code(ins(OP_ORS, ""));
      code(ins(OP_OR, "ab", 2, F_K1));
      code(ins(OP_E_OR, "a", 1));
      code(match("bc", 34));
      expect_match(34, 0, 3);

      add("smoke", "captures of the loop exit (ab)+c", "ababc", 0, 5);
      code(ins(OP_PLUSX, "a"));
      code(ins(OP_E_REP, "b", -1, F_P | F_K1));
      code(match("c", 35));
      expect_match(35, 0, 5, UNSET, 4);

      // MATCH operand
      add("smoke", "MATCH with four characters and largest pid", "abwxyzq", 0, 7);
      code(match("wxyz", 16383));
      expect_match(16383, 2, 6);

      add("smoke", "MATCH without characters", "q", 0, 1);
      code(match("", 28));
      expect_match(28, 0, 0);

      // Empty operands of STAR
      add("smoke", "STAR with empty operand acts as OPT", "xy", 0, 2);
      code(ins(OP_CMP, "x"));
      code(ins(OP_STAR, ""));
      code(match("y", 21));
      expect_match(21, 0, 2);
      again("STAR with empty operand, no match", "xz", 0, 2);
      expect_status(ST_NO_MATCH);

      add("smoke", "STAR with look-ahead operand acts as OPT", "xy", 0, 2);
      code(ins(OP_CMP, "x"));
      code(ins(OP_STAR, "q", 0, F_N));
      code(match("y", 22));
      expect_match(22, 0, 2);

      // Reserved opcodes
      add("smoke", "reserved opcode 14", "aaaa", 0, 4);
      code(instr(14, 0, 1, 0, pack_chars("a")));
      expect_status(ST_NO_MATCH);

      add("smoke", "reserved opcode 15", "aaaa", 0, 4);
      code(instr(15, F_C, 1, 0, pack_chars("a")));
      expect_status(ST_NO_MATCH);

      // Way forward on a miss at the start
      add("review", "C1 a?b on bccc", "bccc", 0, 4);
      code(ins(OP_OPT, "a"));
      code(match("b", 23));
      expect_match(23, 0, 1);
      again("C1 a?b on ccbc", "ccbc", 0, 4);
      expect_match(23, 2, 3);

      add("review", "C1 a*b on bccc", "bccc", 0, 4);
      code(ins(OP_STAR, "a"));
      code(match("b", 24));
      expect_match(24, 0, 1);

      add("review", "C1 a|b on ba", "ba", 0, 2);
      code(ins(OP_ORS, ""));
      code(ins(OP_OR, "a", 2));
      code(ins(OP_E_OR, "b", 1));
      code(match("", 25));
      expect_match(25, 0, 1);

      add("review", "R5 a?ab on ab", "ab", 0, 2);
      code(ins(OP_OPT, "a"));
      code(ins(OP_CMP, "a"));
      code(match("b", 26));
      expect_match(26, 0, 2);

      add("review", "C4 x(a|bc) with capture 0 on b, on xbdxa", "xbdxa", 0, 5);
      code(ins(OP_CMP, "x"));
      code(ins(OP_ORS, ""));
      code(ins(OP_OR, "a", 3));
      code(ins(OP_CMP, "b", 0, F_K0));
      code(ins(OP_E_OR, "c", 1));
      code(match("", 27));
      expect_match(27, 3, 5);

      // Budget
      add("limits", "budget too small for a scan", "", 0, 512, 10);
      code(ins(OP_CMP, "#"));
      expect_status(ST_ABORTED);
      again("budget exactly enough for a scan", "", 0, 512, 129);
      expect_status(ST_NO_MATCH);
      again("budget one short of a scan", "", 0, 512, 128);
      expect_status(ST_ABORTED);
      again("budget 0", "", 0, 512, 0);
      expect_status(ST_ABORTED);

      // Lengths
      add("limits", "length 0", "a", 0, 0);
      code(match("", 31));
      expect_status(ST_NO_MATCH);
      again("length 1 with empty MATCH", "a", 0, 1);
      expect_match(31, 0, 0);

      add("limits", "length 1 hit", "ab", 0, 1);
      code(match("a", 32));
      expect_match(32, 0, 1);
      again("length 1 with the byte beyond it", "ba", 0, 1);
      expect_status(ST_NO_MATCH);

      // Stack depth D
      text = repeat_text("a", depth);
      add("limits", $sformatf("D pushes fit, D %0d", depth), {text, "b"}, 0, depth + 1);
      code(ins(OP_STAR, "a"));
      code(match("b", 29));
      expect_match(29, 0, depth + 1);
      again($sformatf("push D+1 overflows, D %0d", depth), {text, "ab"}, 0, depth + 2);
      expect_status(ST_OVERFLOW);

      text = repeat_text("ab", depth);
      add("limits", $sformatf("D E_REP pushes fit, D %0d", depth), {text, "c"}, 0, 2 * depth + 1);
      code(ins(OP_PLUSX, "ab"));
      code(ins(OP_E_REP, "", -1, F_P));
      code(match("c", 30));
      expect_match(30, 0, 2 * depth + 1);
      again($sformatf("E_REP push D+1 overflows, D %0d", depth), {text, "abc"}, 0,
            2 * depth + 3);
      expect_status(ST_OVERFLOW);
    endfunction
  endclass

endpackage
