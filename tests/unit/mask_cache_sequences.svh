  // Counterexamples of the pipeline model, replayed on resident cleared tiles
  int sequence_tag = 700;
  line_t tile_a;
  line_t tile_b;
  line_t tile_d;

  task automatic sequence_warm();
    tile_a = make_line(sequence_tag, 80);
    tile_b = make_line(sequence_tag, 82);
    tile_d = make_line(sequence_tag, 81);
    sequence_tag++;
    clear_line(tile_a);
    clear_line(tile_b);
    clear_line(tile_d);
    add_load_at(tile_a, 7, 7);
    add_load_at(tile_b, 7, 7);
    add_load_at(tile_d, 7, 7);
    run_all("sequence warm-up");
  endtask

  task automatic sequence_check(input string name);
    idle_next = 8;
    for (int pixel = 0; pixel < 2; pixel++) begin
      for (int sample = 0; sample < 4; sample++) begin
        add_load_at(tile_a, pixel, sample);
        add_load_at(tile_b, pixel, sample);
        add_load_at(tile_d, pixel, sample);
      end
    end
    run_all(name);
    $display("SEQUENCE %s done, %0d errors so far", name, errors);
  endtask

  task automatic sequence_pins();
    sequence_warm();
    for (int index = 0; index < 4; index++) begin
      add_store_at(tile_a, 0, index);
    end
    idle_next = 3;
    add_store_at(tile_a, 0, 4);
    sequence_check("1 pins");
  endtask

  task automatic sequence_r5_pin();
    sequence_warm();
    add_store_at(tile_d, 0, 0);
    idle_next = 1;
    add_store_at(tile_a, 0, 0);
    add_store_at(tile_d, 0, 1);
    add_store_at(tile_b, 0, 0);
    add_load_at(tile_a, 0, 0);
    add_store_at(tile_d, 0, 2);
    add_store_at(tile_b, 0, 1);
    sequence_check("2 R5 pin");
  endtask

  task automatic sequence_w_source();
    sequence_warm();
    add_store_at(tile_a, 0, 0);
    idle_next = 1;
    add_load_at(tile_a, 0, 0);
    sequence_check("3 W source");
  endtask

  task automatic sequence_w_first();
    sequence_warm();
    add_store_at(tile_a, 0, 0);
    add_store_at(tile_a, 0, 1);
    idle_next = 1;
    add_load_at(tile_a, 0, 1);
    sequence_check("4 W ahead of the buffer");
  endtask

  task automatic sequence_forward();
    sequence_warm();
    add_store_at(tile_a, 0, 0);
    add_load_at(tile_a, 0, 0);
    sequence_check("5 R5 forward");
  endtask

  task automatic sequence_hold_r5();
    sequence_warm();
    add_store_at(tile_d, 0, 0);
    add_store_at(tile_a, 0, 0);
    add_store_at(tile_b, 0, 0);
    add_store_at(tile_d, 0, 1);
    add_load_at(tile_a, 0, 0);
    add_store_at(tile_b, 0, 1);
    sequence_check("6 hold R5 term");
  endtask

  task automatic sequence_merge_drain();
    sequence_warm();
    add_store_at(tile_a, 0, 0);
    add_store_at(tile_a, 0, 1);
    idle_next = 1;
    add_load_at(tile_b, 7, 7);
    sequence_check("7 merge while draining");
  endtask

  task automatic sequence_direct_read();
    sequence_warm();
    add_store_at(tile_a, 0, 0);
    idle_next = 2;
    add_load_at(tile_a, 0, 0);
    sequence_check("8 direct write beside a read");
  endtask

  task automatic sequence_direct_entry();
    sequence_warm();
    add_store_at(tile_a, 0, 0);
    add_store_at(tile_a, 0, 1);
    idle_next = 1;
    add_load_at(tile_a, 0, 1);
    sequence_check("9 direct write beside an entry");
  endtask

  task automatic sequence_miss_behind_store();
    line_t absent;
    sequence_warm();
    absent = make_line(sequence_tag + 1000, 84);
    clear_line(absent);
    add_store_at(tile_a, 0, 0);
    add_load_at(absent, 0, 0);
    sequence_check("10 miss behind a store");
  endtask

  task automatic sequence_flush_behind_store();
    line_t first_set;
    sequence_warm();
    first_set = make_line(sequence_tag + 2000, 0);
    clear_line(first_set);
    add_load_at(first_set, 7, 7);
    run_all("sequence warm-up");
    add_store_at(first_set, 0, 0);
    add_no_lookup(OP_FLUSH, make_line(0, 0));
    add_load_at(first_set, 0, 0);
    sequence_check("11 flush behind a store");
  endtask

  task automatic sequence_lone_flush();
    sequence_warm();
    add_no_lookup(OP_FLUSH, make_line(0, 0));
    sequence_check("13 flush from an idle pipeline");
  endtask

  // Five tiles of bank 0 and one of bank 1 for the four-entry buffer
  line_t tiles [6];
  int store_count;

  task automatic sequence_warm_six();
    for (int index = 0; index < 6; index++) begin
      tiles[index] = make_line(sequence_tag, index < 5 ? 80 + 2 * index : 81);
      clear_line(tiles[index]);
      add_load_at(tiles[index], 7, 7);
    end
    sequence_tag++;
    store_count = 0;
    run_all("sequence warm-up");
  endtask

  task automatic sequence_store(input int index);
    add_store_at(tiles[index], store_count % 4, store_count / 4);
    store_count++;
  endtask

  task automatic sequence_check_six(input string name);
    idle_next = 8;
    for (int index = 0; index < 6; index++) begin
      for (int code = 0; code < store_count; code++) begin
        add_load_at(tiles[index], code % 4, code / 4);
      end
    end
    run_all(name);
    $display("SEQUENCE %s done, %0d errors so far", name, errors);
  endtask

  // Stores to bank-0 tiles 1, 2, 3, 0, 4, 3, 0, 4 back to back
  task automatic sequence_hold_r5_four();
    int order [8] = '{1, 2, 3, 0, 4, 3, 0, 4};
    sequence_warm_six();
    foreach (order[k]) sequence_store(order[k]);
    sequence_check_six("14 hold R5 term, four entries");
  endtask

  // Tile 5 is in bank 1; a negative number is a load of that tile
  task automatic sequence_r5_pin_four();
    int order [11] = '{4, 2, 3, 0, 0, 5, 4, 3, 5, -4, 3};
    sequence_warm_six();
    foreach (order[k]) begin
      if (order[k] < 0) add_load_at(tiles[-order[k]], 2, 1);
      else sequence_store(order[k]);
    end
    sequence_check_six("15 R5 pin, four entries");
  endtask
