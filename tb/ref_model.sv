package ref_model_pkg;

  class ref_model;

    localparam int CONES = 2048;
    localparam int BLOCKS = 16384;
    localparam int LEVELS = 64;

    logic [127:0] list_word [CONES];
    int level_first [LEVELS];
    int level_count;
    int block_level [BLOCKS];
    bit next_half [BLOCKS];
    bit continue_error;
    longint marks_walked;
    int widest_level_words;
    int repeat_marks;
    int shared_words;

    // evaluation model: the cones that each block returns as changed
    int changed_cones [int][$];

    function new();
      foreach (list_word[c]) list_word[c] = '0;
      foreach (next_half[b]) next_half[b] = 0;
      continue_error = 0;
      marks_walked = 0;
      widest_level_words = 0;
      repeat_marks = 0;
      shared_words = 0;
      set_table('{0}, 1);
    endfunction

    function void set_table(int first [], int count);
      foreach (level_first[l]) level_first[l] = 0;
      for (int l = 0; l < count; l++) level_first[l] = first[l];
      level_count = count;

      // a level that is empty by the table gives its blocks to the next nonempty one
      for (int b = 0; b < BLOCKS; b++) begin
        int found = 0;
        for (int l = 0; l < level_count; l++) begin
          if (level_first[l] <= b) found = l;
        end
        block_level[b] = found;
      end
    endfunction

    function void clear_halves();
      foreach (next_half[b]) next_half[b] = 0;
    endfunction

    function void set_changed(int block, int cones [$]);
      changed_cones[block] = cones;
    endfunction

    function int changed_count(int block);
      return changed_cones.exists(block) ? changed_cones[block].size() : 0;
    endfunction

    function int changed_at(int block, int index);
      return changed_cones[block][index];
    endfunction

    // entries of a list, following continue bits
    function void walk(int cone, ref int blocks [$], ref bit flags [$]);
      int c = cone;
      blocks.delete();
      flags.delete();
      forever begin
        logic [127:0] word = list_word[c];
        int count = int'(word[115:112]);
        if (count > 8) count = 8;
        for (int i = 0; i < count; i++) begin
          blocks.push_back(int'(word[14*i +: 14]));
          flags.push_back(word[117+i]);
        end
        if (!word[116]) break;
        if (c == CONES - 1) begin
          continue_error = 1;
          break;
        end
        c++;
      end
    endfunction

    // blocks that a returned cone marks in the current half
    function void current_marks(int cone, int source_level, ref int marks [$]);
      int blocks [$];
      bit flags [$];
      walk(cone, blocks, flags);
      marks.delete();
      foreach (blocks[i]) begin
        if (!flags[i] && block_level[blocks[i]] > source_level) marks.push_back(blocks[i]);
      end
    endfunction

    // exchange cones mark the next half whatever their flags
    function void exchange(logic [2047:0] changed);
      int blocks [$];
      bit flags [$];
      for (int c = 0; c < CONES; c++) begin
        if (changed[c]) begin
          walk(c, blocks, flags);
          marks_walked += blocks.size();
          foreach (blocks[i]) next_half[blocks[i]] = 1;
        end
      end
    endfunction

    // one step: swap halves, then issue in block order, which is level order
    function void step(ref int issue_level [int]);
      bit current [BLOCKS];
      int blocks [$];
      bit flags [$];
      current = next_half;
      clear_halves();
      issue_level.delete();
      for (int b = 0; b < BLOCKS; b++) begin
        if (current[b]) begin
          issue_level[b] = block_level[b];
          for (int k = 0; k < changed_count(b); k++) begin
            walk(changed_at(b, k), blocks, flags);
            marks_walked += blocks.size();
            foreach (blocks[i]) begin
              if (flags[i]) begin
                next_half[blocks[i]] = 1;
              end else if (block_level[blocks[i]] > block_level[b]) begin
                if (current[blocks[i]]) repeat_marks++;
                current[blocks[i]] = 1;
              end
            end
          end
        end
      end
      note_shape(issue_level);
    endfunction

    // how many bitmap words the widest level touches, and words shared by levels
    function void note_shape(ref int issue_level [int]);
      int words [int];
      int first_level [int];
      bit shared [int];
      foreach (issue_level[b]) begin
        int word = b / 64;
        int key = issue_level[b] * 1024 + word;
        if (!words.exists(key)) words[key] = 1;
        if (!first_level.exists(word)) first_level[word] = issue_level[b];
        else if (first_level[word] != issue_level[b]) shared[word] = 1;
      end
      for (int l = 0; l < level_count; l++) begin
        int count = 0;
        foreach (words[key]) if (key / 1024 == l) count++;
        if (count > widest_level_words) widest_level_words = count;
      end
      shared_words += shared.num();
    endfunction

  endclass

endpackage
