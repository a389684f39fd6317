module rti_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rti_model_pkg::*;

  localparam int FILL_BUFFER_WORDS = 1;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.7313;
  localparam real HCLK_DRIVE = 0.6;
  localparam logic [31:0] INFINITY = 32'h7F800000;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] TILE_ENABLE = 8'h04;
  localparam logic [7:0] TMIN = 8'h08;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] TEST_COUNT = 8'h10;
  localparam logic [7:0] AMBIG_COUNT = 8'h14;

  // exact unit cycles per candidate, 4 at six multipliers; a harness built with fewer multipliers sets it again
  int cycles_per_candidate = 4;

  // each model function is called from one wrapper, because Verilator inlines a function at every call site
  function automatic ray_t model_ray(logic [95:0] origin, logic [95:0] dir, logic [31:0] tmax);
    /*verilator no_inline_task*/
    return ray_setup(origin, dir, tmax);
  endfunction

  function automatic logic [1:0] model_verdict(ray_t ray, logic [479:0] word);
    /*verilator no_inline_task*/
    return tile_verdict(ray, word);
  endfunction

  function automatic exact_t model_exact(ray_t ray, logic [479:0] word);
    /*verilator no_inline_task*/
    return exact_test(ray, word);
  endfunction

  function automatic logic model_accept(exact_t x, logic [31:0] tmin, logic [31:0] tmax);
    /*verilator no_inline_task*/
    return accept(x, tmin, tmax);
  endfunction

  function automatic logic model_closer(logic [31:0] t_new, logic [31:0] id_new, logic [31:0] t_old, logic [31:0] id_old);
    /*verilator no_inline_task*/
    return closer(t_new, id_new, t_old, id_old);
  endfunction

  function automatic logic [511:0] model_triangle(logic [95:0] p0, logic [95:0] p1, logic [95:0] p2, logic [31:0] id);
    /*verilator no_inline_task*/
    return make_triangle(p0, p1, p2, id);
  endfunction

  function automatic logic [31:0] to_fp32(real value);
    /*verilator no_inline_task*/
    return real_to_fp32(value);
  endfunction

  function automatic real to_real(logic [31:0] value);
    /*verilator no_inline_task*/
    return fp32_to_real(value);
  endfunction

  logic         clk = 0;
  logic         rst_n = 1;
  logic         hclk = 0;
  logic         hresetn = 0;
  logic         ray_valid = 0;
  logic         ray_ready;
  logic [95:0]  ray_origin = '0;
  logic [95:0]  ray_dir = '0;
  logic [31:0]  ray_tmax = '0;
  logic [2:0]   ray_slot = '0;
  logic         fill_valid = 0;
  logic         fill_ready;
  logic [511:0] fill_data = '0;
  logic         fill_last = 0;
  logic         res_valid;
  logic         res_ready = 0;
  logic [2:0]   res_slot;
  logic         res_hit;
  logic [31:0]  res_id;
  logic [31:0]  res_t;
  logic         ahb_hsel = 0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 0;
  logic [95:0]  scan_in = '0;
  logic [95:0]  scan_out;

  // a second slave on the bus, whose data phase can stretch while ours waits in its address phase
  logic other_hreadyout = 1;
  bit other_data_phase = 0;

  assign ahb_hready = other_data_phase ? other_hreadyout : ahb_hreadyout;

  rti_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_origin(ray_origin),
    .ray_dir(ray_dir),
    .ray_tmax(ray_tmax),
    .ray_slot(ray_slot),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_slot(res_slot),
    .res_hit(res_hit),
    .res_id(res_id),
    .res_t(res_t),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real clk_period = 0.0;
  real hclk_period = HCLK_PERIOD;
  real clk_drive;
  int unsigned cycle = 0;
  int unsigned hcycle = 0;
  string test_name = "";
  int seed = 1;
  int cycle_limit = 40000;
  int unsigned test_start = 0;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0) begin
      $display("BENCH FAIL no +period_ns given");
      $finish;
    end
    clk_drive = 0.25 * clk_period;
    high = $floor(clk_period * 500.0) / 1000.0;
    fork
      forever begin
        #(clk_period - high) clk = 1;
        #(high) clk = 0;
      end
      begin
        #(HCLK_PHASE);
        forever begin
          #(hclk_period / 2) hclk = 1;
          #(hclk_period / 2) hclk = 0;
        end
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // inputs change a quarter period after the edge and outputs are sampled at the falling edge
  task automatic clk_step(int count = 1);
    repeat (count) @(posedge clk);
    #(clk_drive);
  endtask

  task automatic hclk_step(int count = 1);
    repeat (count) @(posedge hclk);
    #(HCLK_DRIVE);
  endtask

  // verdict
  int fail_count = 0;

  function automatic void fail(string what);
    fail_count++;
    if (fail_count <= 12) $display("BENCH FAIL cycle %0d: %s", cycle, what);
    if (fail_count == 40) begin
      $display("BENCH FAIL stopped after %0d failed checks", fail_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("%s: %0d clk cycles", test_name, cycle);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in %s", fail_count, test_name);
    $finish;
  endtask

  initial begin
    wait (clk_period > 0.0);
    forever begin
      @(posedge clk);
      if (cycle - test_start >= cycle_limit) begin
        $display("BENCH FAIL watchdog: %0d cycles in %s", cycle, test_name);
        $finish;
      end
    end
  end

  // geometry
  typedef struct {
    real x;
    real y;
    real z;
  } point_t;

  function automatic point_t point(real x, real y, real z);
    /*verilator no_inline_task*/
    point_t p;
    p.x = x;
    p.y = y;
    p.z = z;
    return p;
  endfunction

  function automatic point_t plus(point_t a, point_t b, real scale = 1.0);
    /*verilator no_inline_task*/
    return point(a.x + scale * b.x, a.y + scale * b.y, a.z + scale * b.z);
  endfunction

  // component k takes a, the next two b and c, cyclically
  function automatic point_t turned(int k, real a, real b, real c);
    /*verilator no_inline_task*/
    real value [3];
    value[k] = a;
    value[(k + 1) % 3] = b;
    value[(k + 2) % 3] = c;
    return point(value[0], value[1], value[2]);
  endfunction

  function automatic logic [95:0] fp_vector(point_t p);
    /*verilator no_inline_task*/
    return {to_fp32(p.z), to_fp32(p.y), to_fp32(p.x)};
  endfunction

  function automatic logic [511:0] triangle(point_t a, point_t b, point_t c, int unsigned id);
    /*verilator no_inline_task*/
    return model_triangle(fp_vector(a), fp_vector(b), fp_vector(c), id);
  endfunction

  typedef struct packed {
    logic [2:0]  slot;
    logic [95:0] origin;
    logic [95:0] dir;
    logic [31:0] tmax;
  } ray_request_t;

  // gap: idle cycles on fill_valid before the word is offered
  typedef struct packed {
    logic [511:0] word;
    logic         last;
    logic [7:0]   gap;
  } fill_request_t;

  // stimulus and its candidate load
  class traffic_c;
    ray_request_t ray_queue [$];
    fill_request_t fill_queue [$];
    ray_t scene [8];
    bit scene_loaded [8];
    logic [7:0] scene_tiles = 8'hFF;
    point_t origin [8];
    point_t dir [8];
    point_t across_u [8];
    point_t across_v [8];
    point_t across_w [8];
    logic [511:0] words [$];
    int expected [$];
    int gaps [$];
    int stream_candidates [$];
    bit stream_ends [$];

    function void queue_ray(int slot, logic [95:0] ray_origin, logic [95:0] ray_dir, logic [31:0] tmax);
      ray_queue.push_back('{slot: 3'(slot), origin: ray_origin, dir: ray_dir, tmax: tmax});
      scene[slot] = model_ray(ray_origin, ray_dir, tmax);
      scene_loaded[slot] = 1;
    endfunction

    function void place_ray(int slot, point_t ray_origin, point_t ray_dir, logic [31:0] tmax);
      origin[slot] = ray_origin;
      dir[slot] = ray_dir;
      queue_ray(slot, fp_vector(ray_origin), fp_vector(ray_dir), tmax);
    endfunction

    function void forget_rays();
      ray_queue.delete();
      fill_queue.delete();
      for (int s = 0; s < 8; s++) scene_loaded[s] = 0;
    endfunction

    function int candidates(logic [511:0] word);
      int count;
      count = 0;
      for (int s = 0; s < 8; s++)
        if (scene_loaded[s] && scene_tiles[s] && model_verdict(scene[s], word[479:0]) != 2'b00) count++;
      return count;
    endfunction

    function void add(logic [511:0] word, int count = -1);
      words.push_back(word);
      expected.push_back(count);
      gaps.push_back(0);
    endfunction

    function void space(int index, int cycles);
      gaps[index] = cycles;
    endfunction

    function void push_leaf(bit without_last = 0);
      foreach (words[k]) begin
        int count;
        count = candidates(words[k]);
        if (expected[k] >= 0 && count != expected[k])
          fail($sformatf("test construction: triangle %08x gives %0d candidates where %0d were meant", words[k][479:448],
                         count, expected[k]));
        fill_queue.push_back('{word: words[k], last: (k == words.size() - 1) && !without_last, gap: 8'(gaps[k])});
        stream_candidates.push_back(count);
        stream_ends.push_back(k == words.size() - 1);
      end
      words.delete();
      expected.delete();
      gaps.delete();
    endfunction

    function void check_window_rule();
      int load;
      for (int start = 0; start < stream_candidates.size(); start++) begin
        load = 0;
        for (int k = start; k < start + 64 && k < stream_candidates.size(); k++)
          load += cycles_per_candidate * stream_candidates[k] + stream_ends[k];
        if (load > 64) begin
          fail($sformatf("test construction: the window from triangle %0d needs %0d cycles of exact work", start, load));
          return;
        end
      end
    endfunction

    // eight rays along +z in two rows of four, two units apart
    function void load_scene(logic [7:0] slots = 8'hFF);
      for (int k = 0; k < 8; k++) begin
        logic [31:0] tmax;
        tmax = (k == 7) ? INFINITY : to_fp32((k == 6) ? 25.0 : 100.0);
        // a slot left out keeps its geometry, so that triangles can still be aimed at it
        origin[k] = point(-3.0 + 2.0 * (k % 4), -1.0 + 2.0 * (k / 4), -8.0);
        dir[k] = point(0.02 * (k % 4) - 0.03, 0.015 * (k / 4) - 0.0075, 1.0);
        if (slots[k]) queue_ray(k, fp_vector(origin[k]), fp_vector(dir[k]), tmax);
      end
    endfunction

    function point_t on_ray(int slot, real t);
      return plus(origin[slot], dir[slot], t);
    endfunction

    function logic [511:0] hit_triangle(int slot, real t, real radius, real angle, int unsigned id);
      point_t centre;
      point_t corner [3];
      centre = on_ray(slot, t);
      for (int k = 0; k < 3; k++) begin
        real a;
        a = angle + 2.0943951 * k;
        corner[k] = plus(centre, point(radius * $cos(a), radius * $sin(a), 0.2 * radius * $cos(a)));
      end
      return triangle(corner[0], corner[1], corner[2], id);
    endfunction

    function logic [511:0] cover_triangle(real z, int unsigned id);
      return triangle(point(-14.0, -8.0, z - 0.1), point(14.0, -8.0, z + 0.1), point(0.0, 14.0, z), id);
    endfunction

    function logic [511:0] row_triangle(int row, real z, int unsigned id);
      real y;
      y = -1.0 + 2.0 * row;
      return triangle(point(-9.0, y - 0.7, z), point(9.0, y - 0.7, z + 0.3), point(0.0, y + 0.9, z - 0.2), id);
    endfunction

    function logic [511:0] half_triangle(int side, real z, int unsigned id);
      real x;
      x = (side != 0) ? 2.0 : -2.0;
      return triangle(point(x - 2.0, -12.0, z), point(x + 2.0, -12.0, z + 0.2), point(x, 40.0, z), id);
    endfunction

    function logic [511:0] miss_triangle(int number, int unsigned id);
      point_t centre;
      real radius;
      if (number % 4 == 3) centre = point(20.0 + number % 7, -15.0 + number % 11, 3.0 + number % 9);
      else centre = point(-2.0 + 2.0 * (number % 3), 0.0, -3.0 + (number % 19));
      radius = 0.25 + 0.05 * (number % 4);
      return triangle(plus(centre, point(radius, 0.0, 0.1)), plus(centre, point(-0.5 * radius, 0.87 * radius, 0.0)),
                      plus(centre, point(-0.5 * radius, -0.87 * radius, -0.1)), id);
    endfunction

    // one edge passes offset away from the ray, inside the triangle when offset is negative
    function logic [511:0] edge_triangle(int slot, real t, real offset, int unsigned id);
      point_t centre;
      centre = on_ray(slot, t);
      return triangle(plus(centre, point(offset, -1.0, 0.0)), plus(centre, point(offset, 1.0, 0.0)),
                      plus(centre, point(offset + 1.5, 0.0, 0.0)), id);
    endfunction

    // an edge parallel to y at offset across the ray, with the triangle moved by shift along z
    function logic [511:0] bound_triangle(int slot, real t, real offset, real shift, int order, real size, int unsigned id);
      point_t centre;
      point_t corner [3];
      centre = plus(on_ray(slot, t), point(offset, 0.0, shift));
      corner[0] = plus(centre, point(0.0, -size, 0.0));
      corner[1] = plus(centre, point(0.0, size, 0.0));
      corner[2] = plus(centre, point(1.5 * size, 0.0, 0.0));
      if (order >= 3) begin
        point_t swap;
        swap = corner[0];
        corner[0] = corner[1];
        corner[1] = swap;
      end
      return triangle(corner[order % 3], corner[(order + 1) % 3], corner[(order + 2) % 3], id);
    endfunction

    function logic [1:0] bound_verdict(int slot, real t, real offset, real shift, int order, real size);
      logic [511:0] word;
      word = bound_triangle(slot, t, offset, shift, order, size, 0);
      return model_verdict(scene[slot], word[479:0]);
    endfunction

    // Two triangles on either side of a change of the model's tile verdict, so that the near edge's
    // sum lies next to the bound. The offset is bisected first. A move along z then shifts the ray's
    // crossing by the small x component of its direction, which moves the sum in finer steps.
    function bit bound_pair(int slot, real t, int order, real size, real inner, real outer, int unsigned id);
      real low;
      real high;
      real middle;
      real reach;
      logic [1:0] low_verdict;
      low = inner;
      high = outer;
      low_verdict = bound_verdict(slot, t, low, 0.0, order, size);
      if (bound_verdict(slot, t, high, 0.0, order, size) == low_verdict) return 0;
      repeat (24) begin
        middle = 0.5 * (low + high);
        if (bound_verdict(slot, t, middle, 0.0, order, size) == low_verdict) low = middle;
        else high = middle;
      end

      reach = 1.0e-6;
      while (reach < 64.0 && bound_verdict(slot, t, low, reach, order, size) == low_verdict
             && bound_verdict(slot, t, low, -reach, order, size) == low_verdict)
        reach = 2.0 * reach;
      if (reach < 64.0) begin
        real near;
        real far;
        near = 0.0;
        far = (bound_verdict(slot, t, low, reach, order, size) != low_verdict) ? reach : -reach;
        repeat (24) begin
          middle = 0.5 * (near + far);
          if (bound_verdict(slot, t, low, middle, order, size) == low_verdict) near = middle;
          else far = middle;
        end
        add(bound_triangle(slot, t, low, near, order, size, id));
        add(bound_triangle(slot, t, low, far, order, size, id + 1));
      end else begin
        add(bound_triangle(slot, t, low, 0.0, order, size, id));
        add(bound_triangle(slot, t, high, 0.0, order, size, id + 1));
      end
      return 1;
    endfunction

    // per slot, both verdict changes of the near edge in each of the three edge places and both orientations
    function void bound_leaf(int number);
      int unsigned base;
      int placed;
      base = 1000 * (number + 1);
      placed = 0;
      for (int s = 0; s < 8; s++)
        for (int order = 0; order < 6; order++)
          for (int side = 0; side < 2; side++) begin
            real t;
            real size;
            t = 2.0 + 1.3 * ((s + order + number) % 5);
            size = 1.0 + 0.4 * ((number + side + order) % 3);
            placed += bound_pair(s, t, order, size, side ? 0.0 : -0.5 * size, side ? 0.5 * size : 0.0,
                                 base + 2 * (12 * s + 2 * order + side));
          end
      if (placed < 80) fail($sformatf("test construction: only %0d of 96 pairs straddle a verdict change", placed));
    endfunction

    // one triangle hit by every ray and five single candidates next to it, the rest misses
    function void workload_leaf(int number);
      int unsigned base;
      base = 1000 * (number + 1);
      add(cover_triangle(4.0 + number % 4, base + 40), 8);
      for (int k = 1; k <= 3; k++) begin
        real t;
        t = (k == 3 && number % 2 == 1) ? -6.0 : 2.0 + k + number % 3;
        add(hit_triangle((number + k) % 8, t, 0.6, 0.3 * number + k, base + 10 * k), 1);
      end
      add(hit_triangle((number + 4) % 8, 9.0, 0.5, 0.7, base + 50), 1);
      add(hit_triangle((number + 4) % 8, 9.0, 0.5, 0.7, base + 5), 1);
      for (int k = 6; k < 64; k++) add(miss_triangle(number * 64 + k, base + 100 + k), 0);
    endfunction

    // two hits per slot, near t 2 and near t 6, on every fourth triangle
    function void depth_leaf(int number, int size);
      int unsigned base;
      int placed;
      base = 1000 * (number + 1);
      placed = 0;
      for (int k = 0; k < size; k++) begin
        if (k % 4 == 0 && placed < 16) begin
          if (placed < 8) add(hit_triangle(placed, 2.0 + 0.25 * (number % 3), 0.5, 0.4 * k, base + 20 + placed), scene_tiles[placed] && scene_loaded[placed]);
          else add(hit_triangle(placed - 8, 6.0 + 0.5 * (number % 2), 0.5, 0.3 * k, base + 10 + placed),
                   scene_tiles[placed - 8] && scene_loaded[placed - 8]);
          placed++;
        end else add(miss_triangle(number * 7 + k, base + 100 + k), 0);
      end
    endfunction

    // slot 3 hits near t 4, 6 or 5 with its three rays
    function void order_leaf(int number, int size);
      int unsigned base;
      base = 1000 * (number + 1);
      add(hit_triangle(3, 4.0, 0.5, 0.2, base + 1));
      add(triangle(point(-0.4, -3.4, -2.0), point(0.4, -3.3, -2.0), point(0.0, -2.6, -2.0), base + 2));
      add(triangle(point(0.6, -3.4, -3.0), point(1.4, -3.3, -3.0), point(1.0, -2.6, -3.0), base + 3));
      for (int s = 0; s < 8; s++)
        if (s != 3) add(hit_triangle(s, 3.0 + s, 0.5, s, base + 10 + s), 1);
      for (int k = 10; k < size; k++) add(miss_triangle(number * 11 + k, base + 100 + k), 0);
    endfunction

    // per 64 triangles one hit by every ray and two single candidates
    function void long_leaf(int number, int size);
      int unsigned base;
      base = 1000 * (number + 1);
      for (int k = 0; k < size; k++) begin
        case (k % 64)
          0: add(cover_triangle(3.0 + (k / 64), base + k), 8);
          1: add(hit_triangle((number + k / 64) % 8, 2.0 + k / 64, 0.5, k, base + k), 1);
          2: add(hit_triangle((number + 3 + k / 64) % 8, 1.5, 0.5, k, base + k), 1);
          default: add(miss_triangle(number + k, base + k), 0);
        endcase
      end
    endfunction

    function logic [31:0] random_float(int spread);
      int pick;
      pick = $urandom_range(99);
      if (pick < 55) return to_fp32((real'($urandom_range(2000000)) - 1000000.0) * spread / 1000000.0);
      if (pick < 63) return to_fp32(real'($urandom_range(2 * spread)) - spread);
      if (pick < 68) return {1'($urandom_range(1)), 31'h0};
      if (pick < 72) return {1'($urandom_range(1)), 8'h00, 23'($urandom_range(32'h7FFFFF, 1))};
      if (pick < 75) return {1'($urandom_range(1)), INFINITY[30:0]};
      if (pick < 77) return {1'($urandom_range(1)), 8'hFF, 23'($urandom_range(32'h7FFFFF, 1))};
      return {1'($urandom_range(1)), 8'($urandom_range(200, 60)), 23'($urandom)};
    endfunction

    function point_t random_offset(real scale);
      return point(scale * (real'($urandom_range(2000)) - 1000.0) / 1000.0, scale * (real'($urandom_range(2000)) - 1000.0) / 1000.0,
                   scale * (real'($urandom_range(2000)) - 1000.0) / 1000.0);
    endfunction

    function bit finite(logic [95:0] v);
      for (int k = 0; k < 3; k++) if (v[32 * k + 23 +: 8] == 8'hFF) return 0;
      return 1;
    endfunction

    function void random_ray(int slot);
      logic [95:0] ray_origin;
      logic [95:0] ray_dir;
      logic [31:0] tmax;
      int pick;
      ray_origin = {random_float(8), random_float(8), random_float(8)};
      ray_dir = {random_float(2), random_float(2), random_float(2)};
      if ($urandom_range(99) < 60) ray_origin = fp_vector(point(real'($urandom_range(16)) - 8.0, real'($urandom_range(16)) - 8.0, -10.0));
      if ($urandom_range(99) < 50)
        ray_dir = fp_vector(point((real'($urandom_range(200)) - 100.0) / 400.0, (real'($urandom_range(200)) - 100.0) / 400.0, 1.0));
      if ($urandom_range(99) < 5) ray_dir = '0;
      pick = $urandom_range(99);
      if (pick < 50) tmax = to_fp32(real'($urandom_range(400, 1)) / 10.0);
      else if (pick < 70) tmax = INFINITY;
      else if (pick < 78) tmax = 32'h7FC00000 | 32'($urandom_range(1000));
      else if (pick < 86) tmax = to_fp32(-1.0 * $urandom_range(5));
      else if (pick < 92) tmax = 32'h0;
      else tmax = random_float(100);
      origin[slot] = finite(ray_origin) ? point(to_real(ray_origin[31:0]), to_real(ray_origin[63:32]), to_real(ray_origin[95:64]))
                                        : point(0.0, 0.0, 0.0);
      dir[slot] = finite(ray_dir) ? point(to_real(ray_dir[31:0]), to_real(ray_dir[63:32]), to_real(ray_dir[95:64]))
                                  : point(0.0, 0.0, 1.0);
      queue_ray(slot, ray_origin, ray_dir, tmax);
    endfunction

    function void random_leaf(int size);
      int unsigned base;
      base = $urandom;
      for (int k = 0; k < size; k++) begin
        point_t centre;
        int pick;
        int slot;
        slot = $urandom_range(7);
        centre = plus(origin[slot], dir[slot], (real'($urandom_range(3000)) - 300.0) / 100.0);
        pick = $urandom_range(99);
        if (pick < 45) begin
          real scale;
          scale = 0.001 * (10.0 ** (real'($urandom_range(400)) / 100.0));
          add(triangle(plus(centre, random_offset(scale)), plus(centre, random_offset(scale)), plus(centre, random_offset(scale)),
                       base + $urandom_range(1000)));
        end else if (pick < 55 && words.size() != 0) begin
          logic [511:0] copy;
          copy = words[$urandom_range(words.size() - 1)];
          copy[479:448] = $urandom;
          add(copy);
        end else if (pick < 70 && k + 1 < size) begin
          point_t a;
          point_t b;
          a = plus(centre, point(0.0, -1.0, 0.0));
          b = plus(centre, point(0.0, 1.0, 0.0));
          add(triangle(a, b, plus(centre, point(-1.0, 0.0, 0.3)), base + k));
          add(triangle(b, a, plus(centre, point(1.0, 0.0, -0.3)), base + k + 1));
          k++;
        end else if (pick < 80) begin
          logic [95:0] corner [3];
          for (int v = 0; v < 3; v++) begin
            corner[v] = {random_float(20), random_float(20), random_float(20)};
            for (int c = 0; c < 3; c++)
              if (corner[v][32 * c + 23 +: 8] == 8'hFF) corner[v][32 * c +: 32] = 32'h3F800000;
          end
          add(model_triangle(corner[0], corner[1], corner[2], $urandom));
        end else add(miss_triangle($urandom_range(1000), base + k));
      end
    endfunction

    // integer points in a plane across the ray, so that every edge product is exact
    function point_t lattice(int slot, int t, int a, int b, int tilt);
      point_t p;
      p = plus(origin[slot], dir[slot], t);
      p = plus(p, across_u[slot], a);
      p = plus(p, across_v[slot], b);
      return plus(p, across_w[slot], tilt * a);
    endfunction

    // a fan, three split pairs and a lone vertex, each on its own ray
    function void tie_leaf(int number);
      int hexagon [6][2];
      logic [511:0] group [$];
      int unsigned base;
      int t;
      int tilt;
      int hits;
      hexagon = '{'{2, 0}, '{1, 2}, '{-1, 2}, '{-2, 0}, '{-1, -2}, '{1, -2}};
      base = 1000 * (number + 1);
      t = 1 + number % 2;
      tilt = (number % 3 == 2) ? 1 : 0;
      for (int k = 0; k < 6; k++)
        group.push_back(triangle(lattice(number % 8, t, 0, 0, tilt),
                                 lattice(number % 8, t, hexagon[k][0], hexagon[k][1], tilt),
                                 lattice(number % 8, t, hexagon[(k + 1) % 6][0], hexagon[(k + 1) % 6][1], tilt), base + k));
      for (int m = 1; m <= 3; m++) begin
        int slot;
        int a;
        int b;
        slot = (number + m) % 8;
        a = (m == 2) ? 1 : 0;
        b = (m == 2) ? 1 : 2;
        group.push_back(triangle(lattice(slot, t, -a, -b, tilt), lattice(slot, t, a, b, tilt), lattice(slot, t, -2, 1, tilt),
                                 base + 10 * m));
        group.push_back(triangle(lattice(slot, t, a, b, tilt), lattice(slot, t, -a, -b, tilt), lattice(slot, t, 2, -1, tilt),
                                 base + 10 * m + 1));
      end
      group.push_back(triangle(lattice((number + 4) % 8, t, 0, 0, tilt), lattice((number + 4) % 8, t, 2, 0, tilt),
                               lattice((number + 4) % 8, t, 0, 2, tilt), base + 50));

      hits = 0;
      for (int k = 0; k < 6; k++) hits += model_exact(scene[number % 8], group[k][479:0]).hit;
      if (hits != 1) fail($sformatf("ties: the fan of leaf %0d holds %0d hits of its ray in the model", number, hits));
      for (int m = 1; m <= 3; m++) begin
        hits = model_exact(scene[(number + m) % 8], group[4 + 2 * m][479:0]).hit
             + model_exact(scene[(number + m) % 8], group[5 + 2 * m][479:0]).hit;
        if (hits != 1) fail($sformatf("ties: pair %0d of leaf %0d holds %0d hits of its ray in the model", m, number, hits));
      end

      for (int k = 0; k < 64; k++) begin
        if (k % 5 == 0 && k / 5 < group.size()) add(group[k / 5], 1);
        else begin
          int x;
          int z;
          x = 8 * (k % 3) - 8;
          z = -9 + k % 15;
          add(triangle(point(x + 1, 0, z), point(x, 1, z), point(x - 1, -1, z + 1), base + 100 + k), 0);
        end
      end
    endfunction

    // hits of the cube in the model, against the ray moved by a small step along axis i and a smaller one along j
    function bit mesh_ray(int slot, logic [511:0] cube [12]);
      real step [3];
      real low;
      real high;
      real o [3];
      real d [3];
      bit enters;
      logic [31:0] times [$];
      for (int f = 0; f < 12; f++) begin
        exact_t x;
        x = model_exact(scene[slot], cube[f][479:0]);
        if (x.hit) times.push_back(x.t);
      end
      step = '{0.0, 0.0, 0.0};
      step[(scene[slot].axis + 1) % 3] = 1.0e-5;
      step[(scene[slot].axis + 2) % 3] = 1.0e-10;
      o = '{origin[slot].x + step[0], origin[slot].y + step[1], origin[slot].z + step[2]};
      d = '{dir[slot].x, dir[slot].y, dir[slot].z};
      low = -1.0e30;
      high = 1.0e30;
      enters = 1;
      for (int a = 0; a < 3; a++) begin
        if (d[a] == 0.0) begin
          if (o[a] <= 0.0 || o[a] >= 1.0) enters = 0;
        end else begin
          real t0;
          real t1;
          t0 = -o[a] / d[a];
          t1 = (1.0 - o[a]) / d[a];
          if (t0 > t1) begin
            real swap;
            swap = t0;
            t0 = t1;
            t1 = swap;
          end
          if (t0 > low) low = t0;
          if (t1 < high) high = t1;
        end
      end
      if (low >= high) enters = 0;
      if (times.size() != (enters ? 2 : 0))
        fail($sformatf("mesh: ray o (%0.1f %0.1f %0.1f) d (%0.1f %0.1f %0.1f) hits %0d cube triangles in the model where %0d were due",
                       origin[slot].x, origin[slot].y, origin[slot].z, dir[slot].x, dir[slot].y, dir[slot].z, times.size(),
                       enters ? 2 : 0));
      return enters;
    endfunction

    // moment component k of rays k and k + 4 is 16385 x 32766 = 2^29 - 2, which rounds to 2^15 at 15 bits and is
    // rounded again to 2^14 at the next exponent. The true ray meets edge AB, and only that rounding decides which of
    // the two triangles sharing AB it hits.
    function void rounding_leaf(int unsigned base);
      real across;
      real speed;
      across = 16385.0 / 16384.0;
      speed = 32766.0 / 16384.0;
      for (int k = 0; k < 3; k++) begin
        point_t a;
        point_t b;
        logic [511:0] pair [2];
        place_ray(k, turned(k, 0.0, across, -0.5), turned(k, 0.0, 0.0, speed), to_fp32(100.0));
        place_ray(k + 4, turned(k, 0.0, across, 0.5), turned(k, 0.0, 0.0, -speed), to_fp32(100.0));
        a = turned(k, -1.0, across, 0.0);
        b = turned(k, 1.0, across, 0.0);
        pair[0] = triangle(a, b, turned(k, 0.0, across - 1.0, 0.0), base + 10 * k);
        pair[1] = triangle(b, a, turned(k, 0.0, across + 1.0, 0.0), base + 10 * k + 1);
        for (int s = k; s < 8; s += 4) begin
          if (component(scene[s].m, k) != ((s < 4) ? 16384 : -16384))
            fail($sformatf("test construction: moment %0d of slot %0d did not round to 2^14 after the carry", k, s));
          if (model_exact(scene[s], pair[0][479:0]).hit + model_exact(scene[s], pair[1][479:0]).hit != 1)
            fail($sformatf("test construction: slot %0d hits both or neither of the triangles on its edge", s));
        end
        add(pair[0]);
        add(pair[1]);
      end
      for (int k = 0; k < 10; k++) add(miss_triangle(4 * k + 3, base + 100 + k), 0);
    endfunction

    // values along a lead axis, a second axis and the third one
    function point_t place(int lead, int other, real along, real across, real normal);
      real value [3];
      value[lead] = along;
      value[other] = across;
      value[3 - lead - other] = normal;
      return point(value[0], value[1], value[2]);
    endfunction

    // an edge (along, across) with lead x across - other x along = 1, its largest part in [2^14, 2^15)
    function bit unit_edge(longint lead, longint other, output longint along, output longint across);
      longint r0;
      longint r1;
      longint s0;
      longint s1;
      longint t0;
      longint t1;
      longint quotient;
      longint swap;
      r0 = lead;
      r1 = other;
      s0 = 1;
      s1 = 0;
      t0 = 0;
      t1 = 1;

      // extended euclid
      while (r1 != 0) begin
        quotient = r0 / r1;
        swap = r0 - quotient * r1;
        r0 = r1;
        r1 = swap;
        swap = s0 - quotient * s1;
        s0 = s1;
        s1 = swap;
        swap = t0 - quotient * t1;
        t0 = t1;
        t1 = swap;
      end
      if (r0 != 1) return 0;
      for (int k = -3; k <= 3; k++) begin
        longint size;
        along = k * lead - t0;
        across = k * other + s0;
        size = (along < 0) ? -along : along;
        if (size >= 16384 && size < 32768 && (across < 0 ? -across : across) < size) return 1;
      end
      return 0;
    endfunction

    // Each ray lies in the plane x_p = c and meets an edge of that plane at a small angle, with d x e of one
    // mantissa unit along p, so only the cross product along p splits the two triangles on the edge. That is
    // axis j for rays led by the axis before p and axis i for the others. Every edge line is kept exact,
    // because the ray passes within 2^-14 of both ends of the edge. A draw that meets the triangles of
    // another slot is drawn again.
    function void crossing_leaf(int unsigned base);
      logic [511:0] pair [8][2];
      bit placed [8];
      for (int s = 0; s < 8; s++) begin
        placed[s] = 0;
        for (int attempt = 0; attempt < 12 && !placed[s]; attempt++) begin
          int plane;
          int lead;
          int other;
          longint lead_step;
          longint other_step;
          longint along;
          longint across;
          real scale;
          real level;
          point_t centre;
          point_t edge_step;
          point_t ray_origin;
          point_t ray_dir;
          int flip;
          plane = $urandom_range(2);
          lead = ($urandom_range(3) != 0) ? (plane + 1) % 3 : (plane + 2) % 3;
          other = 3 - plane - lead;
          do begin
            lead_step = $urandom_range(32767, 16384);
            other_step = $urandom_range(lead_step - 1, 1);
          end while (!unit_edge(lead_step, other_step, along, across));
          if ($urandom_range(1)) begin
            lead_step = -lead_step;
            across = -across;
          end
          if ($urandom_range(1)) begin
            other_step = -other_step;
            along = -along;
          end
          if ($urandom_range(1)) begin
            along = -along;
            across = -across;
          end

          // the ray meets the edge at its middle c e_p, with t = 1
          scale = 2.0 ** ($urandom_range(24) - 12.0);
          level = ($urandom_range(1) ? 16384.0 : -16384.0) * scale;
          ray_origin = place(lead, other, -scale * lead_step, -scale * other_step, level);
          ray_dir = place(lead, other, scale * lead_step, scale * other_step, 0.0);
          centre = place(lead, other, 0.0, 0.0, level);
          edge_step = place(lead, other, scale * along, scale * across, 0.0);
          flip = $urandom_range(1);
          pair[s][0] = triangle(plus(centre, edge_step, -1.0), plus(centre, edge_step), place(lead, other, 0.0, 0.0, 2.0 * level),
                                base + 2 * s + flip);
          pair[s][1] = triangle(plus(centre, edge_step), plus(centre, edge_step, -1.0), place(lead, other, 0.0, 0.0, 0.5 * level),
                                base + 2 * s + 1 - flip);
          scene[s] = model_ray(fp_vector(ray_origin), fp_vector(ray_dir), INFINITY);
          placed[s] = 1;
          for (int r = 0; r < s; r++)
            if (placed[r])
              for (int k = 0; k < 2; k++)
                if (model_exact(scene[s], pair[r][k][479:0]).hit || model_exact(scene[r], pair[s][k][479:0]).hit) placed[s] = 0;
          if (placed[s]) place_ray(s, ray_origin, ray_dir, INFINITY);
        end
        if (!placed[s]) place_ray(s, point(0.0, 0.0, 0.0), point(0.0, 0.0, 0.0), INFINITY);
      end

      for (int s = 0; s < 8; s++)
        if (placed[s]) begin
          int hits;
          hits = model_exact(scene[s], pair[s][0][479:0]).hit + model_exact(scene[s], pair[s][1][479:0]).hit;
          if (hits != 1) fail($sformatf("test construction: slot %0d hits %0d triangles on its edge", s, hits));
          add(pair[s][0]);
          add(pair[s][1]);
        end
    endfunction

    // Rays along an axis k onto a right triangle across it, with every operand of t = (Z - o_k) / d_k exact.
    // The cases set n.o against the offset from far below to far above, with n.o of a few units, with heavy
    // cancellation and with quotients on a rounding midpoint.
    function void numerator_leaf(int unsigned base);
      logic [511:0] target [8];
      for (int s = 0; s < 8; s++) begin
        int k;
        int pick;
        real first;
        real second;
        real sense;
        real origin_k;
        real level;
        real leg;
        real width;
        point_t corner [3];
        k = s % 3;
        first = ((s / 3 == 1) ? -1.0 : 1.0) * 2.0 ** 20;
        second = ((s / 3 == 2) ? -1.0 : 1.0) * 2.0 ** 20;
        first = first + ((first < 0.0) ? -64.0 : 64.0) * $urandom_range(255);
        second = second + ((second < 0.0) ? -64.0 : 64.0) * $urandom_range(255);
        sense = $urandom_range(1) ? 1.0 : -1.0;
        pick = $urandom_range(99);
        if (pick < 40) begin
          // plane far beyond the origin, t on or next to a midpoint
          origin_k = 64.0 * (($urandom_range(2) == 0) ? $urandom_range(3, 1) : $urandom_range(8191, 1));
          if ($urandom_range(1)) origin_k = -origin_k;
          level = sense * 128.0 * $urandom_range(16777215, 8388608);
        end else if (pick < 60) begin
          // both terms of the same size
          origin_k = 64.0 * $urandom_range(1023, 1) * ($urandom_range(1) ? 1.0 : -1.0);
          level = origin_k + sense * 64.0 * $urandom_range(1023, 1);
        end else if (pick < 80) begin
          // a few units apart, so that most leading bits cancel
          origin_k = 64.0 * $urandom_range(8191, 4096) * ($urandom_range(1) ? 1.0 : -1.0);
          level = origin_k + sense * 64.0 * $urandom_range(3, 1);
        end else begin
          // plane through or next to the world origin, with n.o the upper term
          origin_k = -sense * 64.0 * $urandom_range(8191, 1024);
          level = (($urandom_range(1) ? 1.0 : -1.0)) * 64.0 * $urandom_range(3, 0);
        end
        place_ray(s, turned(k, origin_k, first, second), turned(k, sense * 2.0 ** ($urandom_range(12) - 6.0), 0.0, 0.0), INFINITY);

        // legs of 2^20 and of m x 2^6 give a normal of m x 2^26 without rounding
        leg = 2.0 ** 20;
        width = 64.0 * (($urandom_range(1) ? 16384.0 : $urandom_range(16383, 8192)));
        corner[0] = turned(k, level, first - leg / 4.0, second - width / 4.0);
        corner[1] = turned(k, level, first + 0.75 * leg, second - width / 4.0);
        corner[2] = turned(k, level, first - leg / 4.0, second + 0.75 * width);
        if ($urandom_range(1)) target[s] = triangle(corner[0], corner[1], corner[2], base + s);
        else target[s] = triangle(corner[0], corner[2], corner[1], base + s);
      end

      for (int s = 0; s < 8; s++)
        for (int r = 0; r < 8; r++)
          if (model_exact(scene[s], target[r][479:0]).hit != (r == s))
            fail($sformatf("test construction: slot %0d %s the triangle aimed at slot %0d", s, (r == s) ? "misses" : "hits", r));
      for (int s = 0; s < 8; s++) add(target[s]);
    endfunction

    // Slots 0, 1, 6 and 7 take components with a full significand, which round up to 2^15 and carry
    // into the block exponent. Slots 2 and 3 meet planes where t lies just above and just below 2^128,
    // slots 4 and 5 planes where t is +2^-130 and -2^-130. Each plane lies close to its ray's origin
    // against the size of its corners, so that the edge moments keep their low component.
    function void extreme_leaf(int unsigned base);
      real almost;
      real near;
      logic [511:0] beyond;
      logic [511:0] largest;
      logic [511:0] ahead;
      logic [511:0] behind;
      exact_t x;
      almost = 2.0 - 2.0 ** -23;
      place_ray(0, point(0.25, -0.5, -2.0 * almost), point(0.01, 0.02, almost), to_fp32(100.0));
      place_ray(1, point(4.0 * almost, 0.1, 0.2), point(-almost, 0.3, 0.1), to_fp32(100.0));
      place_ray(6, point(8.0 * almost, -8.0 * almost, -8.0 * almost), point(0.0, 0.0, 1.0), to_fp32(100.0));
      place_ray(7, point(-20.0, -20.0, 20.0), point(almost, almost, -almost), to_fp32(100.0));
      add(hit_triangle(0, 3.0, 0.5, 0.3, base), 1);
      add(hit_triangle(1, 2.5, 0.5, 0.6, base + 1), 1);
      add(hit_triangle(6, 10.0, 0.5, 0.9, base + 6), 1);
      add(hit_triangle(7, 12.0, 0.5, 1.2, base + 7), 1);

      near = 2.0 ** -30;
      place_ray(2, point(-20.0, -20.0, 0.0), point(0.0, 0.0, 2.0 ** -125), INFINITY);
      place_ray(3, point(-30.0, -20.0, 0.0), point(0.0, 0.0, 2.0 ** -125), INFINITY);
      place_ray(4, point(40.0, 40.0, 0.0), point(0.0, 0.0, 2.0 ** 100), INFINITY);
      place_ray(5, point(-40.0, 40.0, 0.0), point(0.0, 0.0, 2.0 ** 100), INFINITY);
      beyond = triangle(point(-21.0, -21.0, 8.0625), point(-18.0, -21.0, 8.0625), point(-20.0, -18.0, 8.0625), base + 2);
      largest = triangle(point(-31.0, -21.0, 8.0 - 2.0 ** -20), point(-28.0, -21.0, 8.0 - 2.0 ** -20),
                         point(-30.0, -18.0, 8.0 - 2.0 ** -20), base + 3);
      ahead = triangle(point(39.0, 39.0, near), point(42.0, 39.0, near), point(40.0, 42.0, near), base + 4);
      behind = triangle(point(-41.0, 39.0, -near), point(-38.0, 39.0, -near), point(-40.0, 42.0, -near), base + 5);

      x = model_exact(scene[2], beyond[479:0]);
      if (x.hit) fail($sformatf("test construction: t %08x beyond 2^128 is a hit in the model", x.t));
      x = model_exact(model_ray(fp_vector(origin[2]), fp_vector(point(0.0, 0.0, 2.0 ** -120)), INFINITY), beyond[479:0]);
      if (!x.hit) fail("test construction: the plane beyond 2^128 is missed for its edges, not for its t");
      x = model_exact(scene[3], largest[479:0]);
      if (!x.hit || x.t[30:23] != 8'hFE) fail($sformatf("test construction: t %08x is not a hit in the top binade", x.t));
      x = model_exact(scene[4], ahead[479:0]);
      if (!x.hit || x.t != 32'h0) fail($sformatf("test construction: t %08x where +0 was meant", x.t));
      x = model_exact(scene[5], behind[479:0]);
      if (!x.hit || x.t != 32'h80000000) fail($sformatf("test construction: t %08x where -0 was meant", x.t));
      if (model_verdict(scene[2], beyond[479:0]) == 2'b00 || model_verdict(scene[3], largest[479:0]) == 2'b00
          || model_verdict(scene[4], ahead[479:0]) == 2'b00 || model_verdict(scene[5], behind[479:0]) == 2'b00)
        fail("test construction: a tile misses the plane aimed at its slot");
      add(beyond);
      add(largest);
      add(ahead);
      add(behind);
      for (int k = 0; k < 8; k++) add(miss_triangle(4 * k + 3, base + 100 + k), 0);

      // the tiles may pass these planes to the exact unit for other slots too, where they must miss
      foreach (words[k])
        for (int s = 2; s < 6; s++)
          if (model_exact(scene[s], words[k][479:0]).hit != (s != 2 && words[k][479:448] == base + s))
            fail($sformatf("test construction: slot %0d and triangle %0d of the extreme leaf", s, k));
    endfunction
  endclass

  traffic_c traffic = new();

  // ray driver
  initial begin
    wait (clk_period > 0.0);
    forever begin
      clk_step();
      if (traffic.ray_queue.size() == 0) begin
        ray_valid = 0;
        continue;
      end
      ray_valid = 1;
      ray_slot = traffic.ray_queue[0].slot;
      ray_origin = traffic.ray_queue[0].origin;
      ray_dir = traffic.ray_queue[0].dir;
      ray_tmax = traffic.ray_queue[0].tmax;
      @(negedge clk);
      if (ray_ready === 1'b1) void'(traffic.ray_queue.pop_front());
    end
  end

  // fill driver, gaps only between transfers
  // A new offer starts only in cycles whose bit of fill_pattern is set, counted modulo fill_pattern_period.
  // With fill_noise set, an idle port carries noise_word and a random fill_last, which must never be taken.
  int fill_gap_percent = 0;
  logic [15:0] fill_pattern = 16'h0001;
  int fill_pattern_period = 1;
  bit fill_noise = 0;
  logic [511:0] noise_word = '0;

  initial begin
    bit offered;
    bit hold;
    int waited;
    wait (clk_period > 0.0);
    offered = 0;
    waited = 0;
    forever begin
      clk_step();
      hold = traffic.fill_queue.size() == 0;
      if (!hold && !offered) begin
        if (waited < int'(traffic.fill_queue[0].gap)) begin
          waited++;
          hold = 1;
        end else if (!fill_pattern[cycle % fill_pattern_period]) hold = 1;
        else if ($urandom_range(99) < fill_gap_percent) hold = 1;
      end
      if (hold) begin
        offered = 0;
        fill_valid = 0;
        if (fill_noise) begin
          fill_data = noise_word;
          fill_last = 1'($urandom_range(1));
        end
        continue;
      end
      fill_valid = 1;
      fill_data = traffic.fill_queue[0].word;
      fill_last = traffic.fill_queue[0].last;
      offered = 1;
      @(negedge clk);
      if (fill_ready === 1'b1) begin
        void'(traffic.fill_queue.pop_front());
        offered = 0;
        waited = 0;
      end
    end
  end

  // res_ready modes (0 high, 1 random, 2 long low stretches, 3 low)
  int ready_mode = 0;
  int ready_percent = 100;

  initial begin
    int stretch;
    wait (clk_period > 0.0);
    stretch = 0;
    forever begin
      clk_step();
      case (ready_mode)
        0: res_ready = 1;
        1: res_ready = $urandom_range(99) < ready_percent;
        2: begin
          if (stretch == 0) begin
            res_ready = !res_ready;
            stretch = res_ready ? $urandom_range(12, 1) : $urandom_range(160, 40);
          end
          stretch--;
        end
        default: res_ready = 0;
      endcase
    end
  end

  // settings as written over AHB-Lite, one entry per change
  typedef struct packed {
    logic        enable;
    logic [7:0]  tiles;
    logic [31:0] tmin;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{enable: 1'b1, tiles: 8'hFF, tmin: 32'h0};

  settings_t versions [$];
  settings_t written = RESET_SETTINGS;
  int version_floor = 0;
  int version_used = 0;

  // scoreboard
  class leaf_c;
    int index;
    int size;
    logic [511:0] words [256];
    ray_t rays [8];
    bit loaded [8];
    logic [95:0] origins [8];
    logic [95:0] dirs [8];
    int version_low;
    int version_high;
    logic [1:0] verdict [8][256];
    exact_t exact [8][256];

    function void evaluate();
      for (int s = 0; s < 8; s++) begin
        if (!loaded[s]) continue;
        for (int k = 0; k < size; k++) begin
          verdict[s][k] = model_verdict(rays[s], words[k][479:0]);
          exact[s][k] = model_exact(rays[s], words[k][479:0]);
          if (verdict[s][k] == 2'b00 && exact[s][k].hit)
            fail($sformatf("model: triangle %0d of leaf %0d is a tile miss but an exact hit for slot %0d", k, index, s));
        end
      end
    endfunction

    function void expected(settings_t value, int slot, output logic hit, output logic [31:0] id, output logic [31:0] t);
      hit = 0;
      id = 0;
      t = 0;
      if (!loaded[slot] || !value.tiles[slot]) return;
      for (int k = 0; k < size; k++) begin
        if (verdict[slot][k] == 2'b00 || !model_accept(exact[slot][k], value.tmin, rays[slot].tmax)) continue;
        if (!hit || model_closer(exact[slot][k].t, words[k][479:448], t, id)) begin
          hit = 1;
          id = words[k][479:448];
          t = exact[slot][k].t;
        end
      end
    endfunction

    function void count(settings_t value, ref longint unsigned tests, ref longint unsigned ambiguous);
      for (int s = 0; s < 8; s++) begin
        if (!loaded[s] || !value.tiles[s] || rays[s].void_ray) continue;
        tests += size;
        for (int k = 0; k < size; k++)
          if (verdict[s][k] == 2'b10) ambiguous++;
      end
    endfunction
  endclass

  leaf_c building;
  leaf_c pending [$];
  int first_fill_edge [$];
  int first_result_edge [$];
  int result_edge_of [int];
  int last_result_edge_of [int];
  int leaves_closed = 0;
  int leaves_checked = 0;
  int result_transfers = 0;
  int fill_transfers = 0;
  int last_fill_edge = -1;
  int last_ray_edge = -1;
  int rays_behind_leaf = 0;

  // hit, ID and t of every result, at 8 x leaf + slot
  logic [64:0] result_of [int];

  ray_t rays_now [8];
  bit loaded_now [8];
  logic [95:0] origins_now [8];
  logic [95:0] dirs_now [8];

  int result_position = 0;
  logic got_hit [8];
  logic [31:0] got_id [8];
  logic [31:0] got_t [8];
  longint unsigned model_tests = 0;
  longint unsigned model_ambiguous = 0;

  bit result_held = 0;
  bit ray_ready_seen = 0;
  bit ray_taken_seen = 0;
  logic [67:0] held_result;

  int reset_fall_cycle = 0;
  int reset_rise_cycle = 1 << 30;
  int reset_edge_words = 0;
  int first_fill_after_reset = 0;

  // fill port watch: fill_ready known outside a reset, and the stretches in which an offered word waits
  int stall_run = 0;
  int stall_count = 0;
  int stall_single = 0;
  int stall_long = 0;
  int stall_longest = 0;

  always @(negedge clk) begin
    if (cycle >= reset_fall_cycle + 2 && cycle <= reset_rise_cycle + 2) stall_run = 0;
    else if (cycle >= 2) begin
      if (fill_ready !== 1'b0 && fill_ready !== 1'b1) fail($sformatf("fill_ready is %b", fill_ready));
      if (fill_valid && fill_ready === 1'b0) begin
        stall_run++;
        if (stall_run > stall_longest) stall_longest = stall_run;
      end else if (stall_run != 0) begin
        stall_count++;
        if (stall_run == 1) stall_single++;
        if (stall_run >= 20) stall_long++;
        stall_run = 0;
      end
    end
  end

  function automatic void new_version(settings_t value);
    versions.push_back(value);
    if (building != null) building.version_high = versions.size() - 1;
    foreach (pending[k]) pending[k].version_high = versions.size() - 1;
  endfunction

  // The time at which each version reached the AHB registers: the end of its write's data phase, or the fall of
  // hresetn for the reset values. After a clk reset the settings are copied from the registers, so the first
  // leaf after the release must use every version in them when rst_n fell or rose.
  realtime landed_time [int];
  int write_landing = -1;

  always @(posedge hclk) begin
    if (write_landing >= 0 && hresetn === 1'b1) landed_time[write_landing] = $realtime;
    write_landing = -1;
  end

  function automatic void fabric_reset_values();
    written = RESET_SETTINGS;
    new_version(written);
    landed_time[versions.size() - 1] = $realtime;
  endfunction

  function automatic void floor_from_registers();
    for (int v = versions.size() - 1; v > version_floor; v--)
      if (landed_time.exists(v)) begin
        version_floor = v;
        return;
      end
  endfunction

  always @(negedge rst_n) floor_from_registers();
  always @(posedge rst_n) floor_from_registers();

  function automatic void limit_leaf(int index, int low, int high);
    foreach (pending[k])
      if (pending[k].index == index) begin
        pending[k].version_low = low;
        pending[k].version_high = high;
        return;
      end
    if (building != null && building.index == index) begin
      building.version_low = low;
      building.version_high = high;
      return;
    end
    fail($sformatf("test construction: leaf %0d had ended before it could be tied to settings %0d to %0d", index, low, high));
  endfunction

  function automatic void open_leaf();
    building = new();
    building.index = first_fill_edge.size();
    building.size = 0;
    building.version_low = version_floor;
    building.version_high = versions.size() - 1;
    building.rays = rays_now;
    building.loaded = loaded_now;
    building.origins = origins_now;
    building.dirs = dirs_now;
    rays_behind_leaf = 0;
    first_fill_edge.push_back(cycle + 1);
  endfunction

  function automatic void check_leaf(leaf_c leaf);
    int low;
    low = (leaf.version_low > version_used) ? leaf.version_low : version_used;
    for (int v = low; v <= leaf.version_high; v++) begin
      bit same;
      same = 1;
      for (int s = 0; s < 8; s++) begin
        logic hit;
        logic [31:0] id;
        logic [31:0] t;
        leaf.expected(versions[v], s, hit, id, t);
        if (got_hit[s] !== hit || got_id[s] !== id || got_t[s] !== t) same = 0;
      end
      if (same) begin
        version_used = v;
        leaf.count(versions[v], model_tests, model_ambiguous);
        return;
      end
    end
    for (int s = 0; s < 8; s++) begin
      logic hit;
      logic [31:0] id;
      logic [31:0] t;
      settings_t value;
      value = versions[leaf.version_high];
      leaf.expected(value, s, hit, id, t);
      if (got_hit[s] !== hit || got_id[s] !== id || got_t[s] !== t)
        fail($sformatf("leaf %0d (%0d triangles) slot %0d: hit %0d id %08x t %08x, expected hit %0d id %08x t %08x (ray o %024x d %024x tmax %08x, tmin %08x, tiles %02x)",
                       leaf.index, leaf.size, s, got_hit[s], got_id[s], got_t[s], hit, id, t, leaf.origins[s], leaf.dirs[s],
                       leaf.rays[s].tmax, value.tmin, value.tiles));
    end
    if (low > leaf.version_high) fail($sformatf("leaf %0d: an earlier leaf already used later settings", leaf.index));
  endfunction

  always @(negedge clk) begin
    if (cycle >= reset_fall_cycle + 2 && cycle <= reset_rise_cycle + 2) begin
      if (ray_ready !== 1'b0 || fill_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("compute reset: ray_ready %b fill_ready %b res_valid %b", ray_ready, fill_ready, res_valid));
      building = null;
      pending.delete();
      result_position = 0;
      result_held = 0;
      model_tests = 0;
      model_ambiguous = 0;
      for (int s = 0; s < 8; s++) loaded_now[s] = 0;
      ray_ready_seen = 0;
    end else if (cycle >= 2) begin
      // ray_ready falls only with a transfer, and is high at the fourth edge after a release
      if (ray_ready_seen && !ray_taken_seen && ray_ready !== 1'b1 && cycle > reset_fall_cycle + 1)
        fail("ray_ready fell at an edge without a ray transfer");
      ray_ready_seen = ray_ready === 1'b1;
      ray_taken_seen = ray_valid && ray_ready;

      if (cycle == reset_rise_cycle + 3 && (ray_ready !== 1'b1 || fill_ready !== 1'b1))
        fail($sformatf("ray_ready %b and fill_ready %b at the fourth edge after rst_n rose, where both are due high", ray_ready,
                       fill_ready));

      if (ray_valid && ray_ready) begin
        rays_now[ray_slot] = model_ray(ray_origin, ray_dir, ray_tmax);
        loaded_now[ray_slot] = 1;
        origins_now[ray_slot] = ray_origin;
        dirs_now[ray_slot] = ray_dir;
        last_ray_edge = cycle + 1;

        // A ray taken after the first fill transfer of a leaf still being filled is loaded only after that
        // leaf has left the exact unit, so at most two such rays can be accepted before its last transfer.
        if (building != null) begin
          rays_behind_leaf++;
          if (rays_behind_leaf > 2)
            fail($sformatf("%0d rays taken after the first fill transfer of leaf %0d and before its last one, where at most two may wait",
                           rays_behind_leaf, building.index));
        end
      end

      // a ray on the same edge as a first fill transfer is the older
      if (fill_valid && fill_ready) begin
        fill_transfers++;
        last_fill_edge = cycle + 1;
        if (cycle == reset_fall_cycle || cycle == reset_fall_cycle + 1) reset_edge_words++;
        if (first_fill_after_reset < 0 && cycle > reset_rise_cycle + 2) first_fill_after_reset = cycle + 1;
        if (building == null) open_leaf();
        building.words[building.size] = fill_data;
        building.size++;
        if (fill_last || building.size == 256) begin
          building.evaluate();
          pending.push_back(building);
          building = null;
          leaves_closed++;
        end
      end

      // a held result may be withdrawn in the two cycles in which the reset takes effect
      if (result_held && !(cycle >= reset_fall_cycle && cycle < reset_fall_cycle + 2)
          && (res_valid !== 1'b1 || held_result !== {res_slot, res_hit, res_id, res_t}))
        fail($sformatf("result for slot %0d changed while res_ready was low", held_result[67:65]));

      if (res_valid && res_ready) begin
        result_transfers++;
        if (pending.size() == 0) fail($sformatf("result for slot %0d with no leaf ended", res_slot));
        else begin
          if (result_position == 0) begin
            first_result_edge.push_back(cycle + 1);
            result_edge_of[pending[0].index] = cycle + 1;
          end
          if (res_slot !== 3'(result_position)) fail($sformatf("result for slot %0d where slot %0d was due", res_slot, result_position));
          got_hit[result_position] = res_hit;
          got_id[result_position] = res_id;
          got_t[result_position] = res_t;
          result_of[8 * pending[0].index + result_position] = {res_hit, res_id, res_t};
          result_position++;
          if (result_position == 8) begin
            last_result_edge_of[pending[0].index] = cycle + 1;
            check_leaf(pending.pop_front());
            leaves_checked++;
            result_position = 0;
          end
        end
      end
      result_held = res_valid && !res_ready;
      held_result = {res_slot, res_hit, res_id, res_t};
    end
  end

  // AHB-Lite master, one batch of pipelined transfers at a time
  // other addresses the second slave, which inserts stall wait states
  typedef struct packed {
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [2:0]  size;
    logic        other;
    logic [3:0]  stall;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  int ahb_write_version [int];
  logic [31:0] ahb_read_data [$];
  int ahb_waits [$];
  int ahb_taken [$];
  int ahb_batches = 0;
  int ahb_batches_done = 0;
  bit ahb_aligned = 0;
  bit ahb_data_phase = 0;
  bit ahb_aborted = 0;

  initial begin
    int issued;
    int current;
    int count;
    forever begin
      wait (ahb_batches != ahb_batches_done);
      issued = 0;
      current = -1;
      count = ahb_requests.size();
      ahb_read_data.delete();
      ahb_waits.delete();
      ahb_taken.delete();
      ahb_aborted = 0;
      for (int k = 0; k < count; k++) begin
        ahb_read_data.push_back('0);
        ahb_waits.push_back(0);
        ahb_taken.push_back(0);
      end
      if (!ahb_aligned) hclk_step();
      while (issued < count || current >= 0) begin
        if (issued < count) begin
          ahb_hsel = !ahb_requests[issued].other;
          ahb_htrans = 2'b10;
          ahb_haddr = ahb_requests[issued].address;
          ahb_hwrite = ahb_requests[issued].write;
          ahb_hsize = ahb_requests[issued].size;
        end else begin
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
        end
        if (current >= 0) ahb_hwdata = ahb_requests[current].data;
        ahb_data_phase = current >= 0 && !ahb_requests[current].other;
        other_data_phase = current >= 0 && ahb_requests[current].other;
        other_hreadyout = !other_data_phase || ahb_waits[current] >= int'(ahb_requests[current].stall);
        @(negedge hclk);
        if (!hresetn) begin
          ahb_aborted = 1;
          break;
        end
        if (ahb_hready === 1'b1) begin
          if (current >= 0) ahb_read_data[current] = ahb_hrdata;
          if (current >= 0 && ahb_write_version.exists(current)) write_landing = ahb_write_version[current];
          if (issued < count) ahb_taken[issued] = hcycle;
          current = (issued < count) ? issued : -1;
          if (issued < count) issued++;
        end else if (current >= 0) begin
          ahb_waits[current]++;
          if (ahb_waits[current] > 60) begin
            fail($sformatf("AHB-Lite access to %02x held for %0d cycles", ahb_requests[current].address, ahb_waits[current]));
            ahb_aborted = 1;
            break;
          end
        end
        hclk_step();
      end
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_data_phase = 0;
      other_data_phase = 0;
      other_hreadyout = 1;
      ahb_requests.delete();
      ahb_write_version.delete();
      ahb_aligned = 0;
      ahb_batches_done++;
    end
  end

  always @(negedge hclk) begin
    if (hresetn === 1'b1 && hcycle > 2) begin
      if (ahb_hresp !== 1'b0) fail("ahb_hresp is not OKAY");
      if (!ahb_data_phase && ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low outside a data phase");
    end
  end

  task automatic ahb_run();
    ahb_batches++;
    wait (ahb_batches_done == ahb_batches);
  endtask

  task automatic ahb_write(logic [7:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_requests.push_back('{write: 1'b1, address: address, data: data, size: size, other: 1'b0, stall: 4'd0});
    if (size == 3'd2 && (address == CONTROL || address == TILE_ENABLE || address == TMIN)) begin
      if (address == CONTROL) written.enable = data[0];
      if (address == TILE_ENABLE) written.tiles = data[7:0];
      if (address == TMIN) written.tmin = data;
      new_version(written);
      ahb_write_version[ahb_requests.size() - 1] = versions.size() - 1;
    end
    ahb_run();
    if (!ahb_aborted && ahb_waits[0] != 0) fail($sformatf("write to %02x took %0d wait states", address, ahb_waits[0]));
  endtask

  task automatic ahb_read(logic [7:0] address, output logic [31:0] data, output int waits, input logic [2:0] size = 3'd2);
    ahb_requests.push_back('{write: 1'b0, address: address, data: '0, size: size, other: 1'b0, stall: 4'd0});
    ahb_run();
    data = ahb_read_data[0];
    waits = ahb_waits[0];
    if (address != TEST_COUNT && address != AMBIG_COUNT && waits != 0)
      fail($sformatf("read of %02x took %0d wait states", address, waits));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    int waits;
    ahb_read(address, data, waits);
    if ((data & mask) !== (value & mask)) fail($sformatf("register %02x reads %08x where %08x was due (mask %08x)", address, data, value, mask));
  endtask

  task automatic settle_settings();
    logic [31:0] status;
    int waits;
    for (int k = 0; k < 4000; k++) begin
      ahb_read(STATUS, status, waits);
      if (!status[0]) begin
        version_floor = versions.size() - 1;
        return;
      end
    end
    fail("STATUS.SETTINGS_BUSY never cleared");
  endtask

  task automatic check_counters();
    ahb_requests.push_back('{write: 1'b0, address: TEST_COUNT, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_requests.push_back('{write: 1'b0, address: AMBIG_COUNT, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_run();
    if (ahb_read_data[0] !== 32'(model_tests) || ahb_read_data[1] !== 32'(model_ambiguous))
      fail($sformatf("TEST_COUNT %0d and AMBIG_COUNT %0d where the model counts %0d and %0d", ahb_read_data[0], ahb_read_data[1],
                     model_tests, model_ambiguous));
    else $display("counters: TEST_COUNT %0d, AMBIG_COUNT %0d", ahb_read_data[0], ahb_read_data[1]);
  endtask

  // a lone AMBIG_COUNT read whose address phase lies an even or odd number of hclk cycles after the reference.
  // Consecutive counter reads are tried at both parities, because a fault that toggles the snapshot reuse flag shows
  // at only one of them.
  task automatic expect_ambiguous(int reference, int parity, output int taken);
    hclk_step();
    while ((hcycle + 1 - reference) % 2 != parity) hclk_step();
    expect_register(AMBIG_COUNT, 32'(model_ambiguous));
    taken = ahb_taken[0];
    if ((taken - reference) % 2 != parity)
      fail($sformatf("test construction: AMBIG_COUNT read %0d hclk cycles after the last, where the distance was to be %s",
                     taken - reference, parity ? "odd" : "even"));
  endtask

  // transfers to the second slave must leave ours untouched, and ours must wait out a stretched data phase
  task automatic check_other_slave();
    ahb_requests.push_back('{write: 1'b1, address: TMIN, data: 32'h40490FDB, size: 3'd2, other: 1'b1, stall: 4'd0});
    ahb_requests.push_back('{write: 1'b1, address: TILE_ENABLE, data: 32'h0F, size: 3'd2, other: 1'b1, stall: 4'd2});
    ahb_requests.push_back('{write: 1'b0, address: TEST_COUNT, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_requests.push_back('{write: 1'b0, address: AMBIG_COUNT, data: '0, size: 3'd2, other: 1'b1, stall: 4'd3});
    ahb_requests.push_back('{write: 1'b1, address: CONTROL, data: 32'h0, size: 3'd2, other: 1'b1, stall: 4'd1});
    ahb_requests.push_back('{write: 1'b0, address: TMIN, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_requests.push_back('{write: 1'b0, address: TILE_ENABLE, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_requests.push_back('{write: 1'b0, address: CONTROL, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_run();
    if (ahb_read_data[2] !== 32'(model_tests)) fail($sformatf("TEST_COUNT read behind a stretched transfer gives %08x", ahb_read_data[2]));
    if (ahb_read_data[5] !== written.tmin || ahb_read_data[6] !== 32'(written.tiles) || ahb_read_data[7] !== 32'(written.enable))
      fail($sformatf("writes with ahb_hsel low changed the settings to CONTROL %08x TILE_ENABLE %08x TMIN %08x",
                     ahb_read_data[7], ahb_read_data[6], ahb_read_data[5]));
    if (ahb_waits[5] != 0 || ahb_waits[6] != 0 || ahb_waits[7] != 0) fail("a settings read behind transfers to the second slave took wait states");
  endtask

  // common sequences
  task automatic start_up();
    // rst_n starts high and falls at time zero, so that the synchronizer is cleared before the first clk edge
    rst_n = 0;
    versions.push_back(RESET_SETTINGS);
    hclk_step(4);
    hresetn = 1;
    clk_step(8);
    rst_n = 1;
    reset_rise_cycle = cycle;
    clk_step(4);
    settle_settings();

    // status and counters from power-up, before any counter read
    ahb_requests.push_back('{write: 1'b0, address: STATUS, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_requests.push_back('{write: 1'b0, address: TEST_COUNT, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_requests.push_back('{write: 1'b0, address: AMBIG_COUNT, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_run();
    if (ahb_read_data[0][2] !== 1'b0) fail("STATUS.COUNT_ZEROED set after power-up before any counter read");
    if (ahb_read_data[1] !== 32'h0 || ahb_read_data[2] !== 32'h0)
      fail($sformatf("TEST_COUNT %0d and AMBIG_COUNT %0d after power-up, before any leaf", ahb_read_data[1], ahb_read_data[2]));
  endtask

  task automatic wait_done(int limit = 20000);
    int start;
    start = cycle;
    while (traffic.ray_queue.size() != 0 || traffic.fill_queue.size() != 0 || building != null || pending.size() != 0) begin
      clk_step();
      if (cycle - start > limit) begin
        fail($sformatf("no progress: %0d rays and %0d words queued, %0d leaves waiting for results", traffic.ray_queue.size(),
                       traffic.fill_queue.size(), pending.size()));
        return;
      end
    end
  endtask

  task automatic wait_rays();
    while (traffic.ray_queue.size() != 0) clk_step();
  endtask

  task automatic wait_leaf_opened(int index);
    while (first_fill_edge.size() <= index) clk_step();
  endtask

  task automatic wait_leaf_closed(int index);
    while (first_fill_edge.size() <= index || (building != null && building.index == index)) clk_step();
  endtask

  function automatic int leaf_overhead(int first, int last);
    int worst;
    worst = 0;
    for (int k = first + 3; k <= last; k++)
      if (first_fill_edge[k] - first_fill_edge[k - 1] - 64 > worst) worst = first_fill_edge[k] - first_fill_edge[k - 1] - 64;
    return worst;
  endfunction

  // tests
  task automatic test_workload();
    traffic.load_scene();
    wait_rays();
    for (int leaf = 0; leaf < 16; leaf++) begin
      traffic.workload_leaf(leaf);
      traffic.push_leaf();
    end
    traffic.check_window_rule();
    wait_done();
    $display("FIGURE leaf_overhead_cycles %0d", leaf_overhead(0, 15));
    check_counters();
  endtask

  task automatic test_mesh();
    point_t corner [8];
    int faces [12][3];
    logic [511:0] cube [12];
    point_t origins [$];
    point_t dirs [$];
    point_t through [5];
    int entering;
    for (int k = 0; k < 8; k++) corner[k] = point(k % 2, (k / 2) % 2, k / 4);
    faces = '{'{0, 2, 3}, '{0, 3, 1}, '{4, 5, 7}, '{4, 7, 6}, '{0, 4, 6}, '{0, 6, 2},
              '{1, 3, 7}, '{1, 7, 5}, '{0, 1, 5}, '{0, 5, 4}, '{2, 6, 7}, '{2, 7, 3}};
    for (int f = 0; f < 12; f++) cube[f] = triangle(corner[faces[f][0]], corner[faces[f][1]], corner[faces[f][2]], f + 1);

    // through the corners
    through[0] = point(1, 1, 1);
    through[1] = point(1, 2, 3);
    through[2] = point(-2, 1, 1);
    through[3] = point(1, -1, 2);
    through[4] = point(0, 1, 1);
    for (int k = 0; k < 8; k++)
      for (int d = 0; d < 5; d++) begin
        origins.push_back(plus(corner[k], through[d], -3.0));
        dirs.push_back(through[d]);
      end

    // along the edges both ways, and across their midpoints
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++) begin
        point_t e;
        point_t middle;
        e = plus(corner[b], corner[a], -1.0);
        if (e.x * e.x + e.y * e.y + e.z * e.z != 1.0) continue;
        origins.push_back(plus(corner[a], e, -2.0));
        dirs.push_back(e);
        origins.push_back(plus(corner[b], e, 2.0));
        dirs.push_back(plus(point(0, 0, 0), e, -1.0));
        middle = plus(corner[a], e, 0.5);
        origins.push_back(plus(middle, through[0], -3.0));
        dirs.push_back(through[0]);
        origins.push_back(plus(middle, point(2, -1, 1), -3.0));
        dirs.push_back(point(2, -1, 1));
      end

    // along the face diagonals, and across the face centres
    for (int f = 0; f < 12; f += 2) begin
      point_t e;
      e = plus(corner[faces[f][2]], corner[faces[f][0]], -1.0);
      origins.push_back(plus(corner[faces[f][0]], e, -1.0));
      dirs.push_back(e);
      origins.push_back(plus(plus(corner[faces[f][0]], e, 0.5), point(1, 2, 5), -3.0));
      dirs.push_back(point(1, 2, 5));
    end

    entering = 0;
    for (int group = 0; group * 8 < origins.size(); group++) begin
      for (int s = 0; s < 8; s++) begin
        int k;
        k = (group * 8 + s) % origins.size();
        traffic.origin[s] = origins[k];
        traffic.dir[s] = dirs[k];
        traffic.queue_ray(s, fp_vector(origins[k]), fp_vector(dirs[k]), INFINITY);
        if (group * 8 + s < origins.size()) entering += traffic.mesh_ray(s, cube);
      end
      wait_rays();
      for (int f = 0; f < 12; f++) traffic.add(cube[f]);
      traffic.push_leaf();
      for (int f = 0; f < 12; f++) begin
        traffic.add(cube[f]);
        traffic.push_leaf();
      end
      wait_done();
    end
    $display("mesh: %0d rays, %0d of them enter the cube and hit one triangle at entry", origins.size(), entering);
    check_counters();
  endtask

  task automatic test_overload();
    int taken;
    expect_register(AMBIG_COUNT, 32'h0);
    taken = ahb_taken[0];
    traffic.load_scene();
    wait_rays();
    for (int leaf = 0; leaf < 6; leaf++) begin
      int unsigned base;
      base = 1000 * (leaf + 1);
      for (int k = 0; k < 48; k++) begin
        real z;
        z = -4.0 + (k * 7 + leaf) % 13;
        if (k >= 30) begin
          if (k % 3 == 0) traffic.add(traffic.hit_triangle((k + leaf) % 8, 3.0 + k % 5, 0.5, k, base + k), 1);
          else traffic.add(traffic.miss_triangle(leaf * 48 + k, base + k), 0);
        end else begin
          case (k % 5)
            0: traffic.add(traffic.cover_triangle(z, base + k), 8);
            1: traffic.add(traffic.row_triangle((k + leaf) % 2, z, base + k), 4);
            2: traffic.add(traffic.half_triangle((k + leaf) % 2, z, base + k), 4);
            3: traffic.add(traffic.edge_triangle((k + leaf) % 8, 2.0 + k % 4, (k % 2) ? 3.0e-5 : -3.0e-5, base + k), 1);
            default: traffic.add(traffic.hit_triangle((k * 3 + leaf) % 8, 1.0 + k % 6, 0.4, k, base + k), 1);
          endcase
        end
      end
      traffic.push_leaf();
    end

    // sums next to the tile's bound
    for (int leaf = 6; leaf < 8; leaf++) begin
      traffic.bound_leaf(leaf);
      traffic.push_leaf();
    end
    wait_done(30000);
    if (model_ambiguous == 0) fail("test construction: no ambiguous verdicts");
    expect_ambiguous(taken, 0, taken);
    check_counters();
  endtask

  task automatic test_settings();
    logic [31:0] data;
    int waits;
    int previous;
    int results;
    int words;

    // register access
    expect_register(CONTROL, 32'h1);
    expect_register(TILE_ENABLE, 32'hFF);
    expect_register(TMIN, 32'h0);
    expect_register(STATUS, 32'h0, 32'h7);
    expect_register(8'h18, 32'h0);
    expect_register(8'hFC, 32'h0);
    ahb_write(8'h18, 32'hFFFFFFFF);
    expect_register(8'h18, 32'h0);
    ahb_write(STATUS, 32'hFFFFFFFF);
    ahb_write(TEST_COUNT, 32'h12345678);
    expect_register(TEST_COUNT, 32'h0);
    ahb_write(TMIN, 32'h3F800000, 3'd1);
    ahb_write(TMIN, 32'h3F800000, 3'd0);
    ahb_write(8'h0A, 32'h3F800000, 3'd1);
    expect_register(TMIN, 32'h0);
    ahb_read(TILE_ENABLE, data, waits, 3'd0);
    if (data !== 32'hFF) fail($sformatf("byte read of TILE_ENABLE gives %08x", data));
    check_other_slave();
    ahb_write(CONTROL, 32'hFFFFFFFF);
    expect_register(CONTROL, 32'h1);
    settle_settings();

    // t-min and tile enables changed while a leaf streams
    traffic.load_scene();
    wait_rays();
    traffic.depth_leaf(0, 64);
    traffic.push_leaf();
    traffic.depth_leaf(1, 256);
    traffic.push_leaf();
    traffic.depth_leaf(2, 64);
    traffic.push_leaf();
    traffic.depth_leaf(3, 64);
    traffic.push_leaf();

    // the fourth leaf goes into the second leaf's bank, so its first transfer shows that the second leaf streams
    wait_leaf_opened(3);
    previous = versions.size() - 1;
    ahb_write(TMIN, to_fp32(4.0));
    ahb_write(TILE_ENABLE, 32'hF0);
    limit_leaf(1, previous, previous);
    limit_leaf(2, previous + 1, previous + 2);
    limit_leaf(3, previous + 1, previous + 2);
    settle_settings();
    traffic.scene_tiles = 8'hF0;
    traffic.depth_leaf(4, 64);
    traffic.push_leaf();

    // a ray loaded into a disabled tile, then the tile enabled
    traffic.place_ray(1, point(0.0, -3.0, -8.0), point(0.0, 0.0, 1.0), to_fp32(50.0));
    wait_rays();
    traffic.add(triangle(point(-0.4, -3.4, -3.0), point(0.5, -3.3, -3.0), point(0.0, -2.4, -3.0), 77), 0);
    for (int k = 0; k < 7; k++) traffic.add(traffic.miss_triangle(k, 200 + k), 0);
    traffic.push_leaf();
    wait_done();
    ahb_write(TILE_ENABLE, 32'hFF);
    settle_settings();
    traffic.scene_tiles = 8'hFF;
    traffic.add(triangle(point(-0.4, -3.4, -3.0), point(0.5, -3.3, -3.0), point(0.0, -2.4, -3.0), 78), 1);
    for (int k = 0; k < 7; k++) traffic.add(traffic.miss_triangle(k, 300 + k), 0);
    traffic.push_leaf();
    wait_done();
    expect_register(TMIN, to_fp32(4.0));
    expect_register(TILE_ENABLE, 32'hFF);

    // leaves held while CONTROL.ENABLE is clear, both banks free since the last leaf has left
    ahb_write(CONTROL, 32'h0);
    settle_settings();
    results = result_transfers;
    previous = first_fill_edge.size();
    words = fill_transfers;
    for (int leaf = 0; leaf < 3; leaf++) begin
      traffic.depth_leaf(10 + leaf, 32);
      traffic.push_leaf();
    end
    clk_step(600);
    if (result_transfers != results) fail("results came while CONTROL.ENABLE was clear");
    // the input buffer may hold the first word of a third leaf, and nothing more
    if (first_fill_edge.size() == previous + 3 && building != null && building.size == 1) begin
    end else if (first_fill_edge.size() != previous + 2)
      fail($sformatf("%0d leaves taken while CONTROL.ENABLE was clear, where both banks and the input buffer hold two and one word", first_fill_edge.size() - previous));
    if (fill_transfers - words < 64 || fill_transfers - words > 65)
      fail($sformatf("%0d words taken while CONTROL.ENABLE was clear, where two leaves of 32 and the input buffer hold 64 or 65", fill_transfers - words));
    expect_register(CONTROL, 32'h0);
    ahb_write(CONTROL, 32'h1);
    wait_done();
    check_counters();
  endtask

  task automatic test_short_leaves();
    int taken;
    expect_register(AMBIG_COUNT, 32'h0);
    taken = ahb_taken[0];

    // slots 1, 2, 5 and 7 hold no ray since reset, and triangles are placed on their paths
    traffic.load_scene(8'h59);
    wait_rays();
    traffic.depth_leaf(0, 32);
    traffic.push_leaf();
    traffic.add(traffic.cover_triangle(3.0, 500), 4);
    traffic.add(traffic.hit_triangle(2, 2.0, 0.5, 0.0, 501), 0);
    traffic.add(traffic.hit_triangle(5, 2.0, 0.5, 0.0, 502), 0);
    traffic.push_leaf();
    wait_done();
    if (model_ambiguous == 0) fail("test construction: no ambiguous verdicts");
    expect_ambiguous(taken, 1, taken);
    check_counters();

    traffic.load_scene();
    wait_rays();
    for (int round = 0; round < 2; round++) begin
      int unsigned base;
      base = 10000 * (round + 1);
      for (int k = 0; k < 30; k++) traffic.add(traffic.row_triangle((k + round) % 2, -4.0 + (k * 5) % 11, base + k), 4);
      traffic.add(traffic.miss_triangle(round, base + 30), 0);
      traffic.add(traffic.miss_triangle(round + 1, base + 31), 0);
      traffic.push_leaf();

      if (round == 0) traffic.add(traffic.hit_triangle(2, 3.0, 0.5, 0.1, base + 100), 1);
      else traffic.add(traffic.miss_triangle(5, base + 100), 0);
      traffic.push_leaf();

      traffic.add(traffic.hit_triangle(5, 4.0, 0.5, 0.2, base + 200), 1);
      traffic.add(traffic.miss_triangle(6, base + 201), 0);
      traffic.push_leaf();

      for (int k = 0; k < 13; k++) begin
        if (k == 9) traffic.add(traffic.hit_triangle(1, 2.5, 0.5, 0.3, base + 300 + k), 1);
        else if (k == 10) traffic.add(traffic.hit_triangle(6, 5.5, 0.5, 0.4, base + 300 + k), 1);
        else if (k == 11 && round == 1) traffic.add(traffic.cover_triangle(7.0, base + 300 + k), 8);
        else traffic.add(traffic.miss_triangle(7 + k, base + 300 + k), 0);
      end
      traffic.push_leaf();
    end
    wait_done(30000);
    check_counters();
  endtask

  task automatic test_reset_clk();
    logic [31:0] data;
    int waits;
    int programmed;
    int release_cycle;
    int leaf;

    ahb_write(TMIN, to_fp32(3.0));
    ahb_write(TILE_ENABLE, 32'h7E);
    settle_settings();
    programmed = versions.size() - 1;
    traffic.scene_tiles = 8'h7E;
    traffic.load_scene();
    wait_rays();
    ready_mode = 1;
    ready_percent = 30;
    for (int k = 0; k < 4; k++) begin
      traffic.depth_leaf(k, 64);
      traffic.push_leaf();
    end
    while (leaves_checked == 0) clk_step();
    traffic.place_ray(3, point(0.0, -3.0, -8.0), point(0.0, 0.0, 1.0), to_fp32(50.0));
    wait_rays();

    // rst_n alone, while a counter read waits
    fork
      ahb_read(TEST_COUNT, data, waits);
      begin
        hclk_step(3);
        clk_step();
        rst_n = 0;
        reset_fall_cycle = cycle;
        reset_rise_cycle = 1 << 30;
      end
    join
    traffic.forget_rays();
    hclk_step(8);
    ahb_read(TEST_COUNT, data, waits);
    if (data !== 0 || waits != 0) fail($sformatf("counter read during the compute reset gave %08x after %0d wait states", data, waits));
    expect_register(STATUS, 32'h6, 32'h6);

    // a ray and a first fill transfer offered before release
    traffic.queue_ray(2, fp_vector(traffic.origin[2]), fp_vector(traffic.dir[2]), to_fp32(100.0));
    leaf = first_fill_edge.size();
    traffic.depth_leaf(20, 64);
    traffic.push_leaf();
    clk_step(4);
    rst_n = 1;
    reset_rise_cycle = cycle;
    release_cycle = cycle;
    wait_leaf_opened(leaf);
    wait_rays();
    if (last_ray_edge != release_cycle + 4 || first_fill_edge[leaf] != release_cycle + 4)
      fail($sformatf("rst_n rose before edge 1, the ray was taken at edge %0d and the first fill at edge %0d, both due at edge 4",
                     last_ray_edge - release_cycle, first_fill_edge[leaf] - release_cycle));
    wait_leaf_closed(leaf);
    limit_leaf(leaf, programmed, programmed);
    wait_done();

    // traffic again with the settings programmed before the reset
    expect_register(TMIN, to_fp32(3.0));
    expect_register(TILE_ENABLE, 32'h7E);
    expect_register(STATUS, 32'h4, 32'h6);
    traffic.load_scene();
    wait_rays();
    ready_mode = 0;
    for (int k = 0; k < 3; k++) begin
      traffic.depth_leaf(21 + k, 64);
      traffic.push_leaf();
    end
    wait_done();
    check_counters();
    expect_register(STATUS, 32'h0, 32'h6);
  endtask

  task automatic test_reset_hclk();
    logic [31:0] data;
    int waits;
    int previous;

    ahb_write(TMIN, to_fp32(3.0));
    ahb_write(TILE_ENABLE, 32'h3C);
    settle_settings();
    previous = versions.size() - 1;
    traffic.scene_tiles = 8'h3C;
    traffic.load_scene();
    wait_rays();
    traffic.depth_leaf(0, 256);
    traffic.push_leaf();
    traffic.depth_leaf(1, 64);
    traffic.push_leaf();
    traffic.depth_leaf(2, 64);
    traffic.push_leaf();
    wait_leaf_opened(2);

    // hresetn alone, while a counter read waits
    fork
      ahb_read(TEST_COUNT, data, waits);
      begin
        hclk_step(3);
        hresetn = 0;
        fabric_reset_values();
      end
    join
    wait_leaf_closed(0);
    limit_leaf(0, previous, previous);
    hclk_step(3);

    // a write in the first cycle after release
    hresetn = 1;
    written.tmin = to_fp32(0.5);
    new_version(written);
    ahb_requests.push_back('{write: 1'b1, address: TMIN, data: to_fp32(0.5), size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_aligned = 1;
    ahb_run();
    expect_register(TMIN, to_fp32(0.5));
    expect_register(TILE_ENABLE, 32'hFF);
    expect_register(CONTROL, 32'h1);
    settle_settings();
    traffic.scene_tiles = 8'hFF;
    for (int k = 0; k < 3; k++) begin
      traffic.depth_leaf(3 + k, 64);
      traffic.push_leaf();
    end
    wait_done();
    check_counters();
  endtask

  task automatic test_backpressure();
    traffic.load_scene();
    wait_rays();
    ready_mode = 3;
    for (int leaf = 0; leaf < 5; leaf++) begin
      traffic.workload_leaf(leaf);
      traffic.push_leaf();
    end
    clk_step(800);
    if (leaves_closed < 3) fail($sformatf("only %0d leaves were taken while res_ready was low", leaves_closed));
    ready_mode = 2;
    for (int leaf = 5; leaf < 10; leaf++) begin
      traffic.depth_leaf(leaf, 64);
      traffic.push_leaf();
    end
    wait_done(30000);
    ready_mode = 1;
    ready_percent = 15;
    for (int leaf = 10; leaf < 16; leaf++) begin
      if (leaf % 2) traffic.workload_leaf(leaf);
      else traffic.depth_leaf(leaf, 16);
      traffic.push_leaf();
    end
    wait_done(30000);
    check_counters();
  endtask

  task automatic test_ray_order();
    int leaf;
    traffic.load_scene();
    wait_rays();
    traffic.order_leaf(0, 128);
    traffic.push_leaf();
    traffic.order_leaf(1, 64);
    traffic.push_leaf();
    wait_leaf_opened(1);
    traffic.queue_ray(3, fp_vector(point(0.0, -3.0, -8.0)), fp_vector(point(0.0, 0.0, 1.0)), to_fp32(100.0));
    wait_rays();
    if (last_ray_edge <= first_fill_edge[1] || first_result_edge.size() != 0)
      fail("test construction: the new ray was not taken between the second leaf's first fill and the first leaf's results");
    traffic.order_leaf(2, 64);
    traffic.push_leaf();
    wait_done();

    // a ray and a first fill transfer on one edge
    do @(negedge clk); while (ray_ready !== 1'b1 || fill_ready !== 1'b1);
    #(0.05);
    leaf = first_fill_edge.size();
    traffic.queue_ray(3, fp_vector(point(1.0, -3.0, -8.0)), fp_vector(point(0.0, 0.0, 1.0)), to_fp32(100.0));
    traffic.order_leaf(3, 64);
    traffic.push_leaf();
    traffic.order_leaf(4, 16);
    traffic.push_leaf();
    wait_done();
    if (last_ray_edge != first_fill_edge[leaf])
      fail($sformatf("test construction: ray taken at edge %0d, first fill at edge %0d", last_ray_edge, first_fill_edge[leaf]));
    check_counters();
  endtask

  task automatic test_long_leaves();
    traffic.load_scene();
    wait_rays();
    traffic.long_leaf(0, 256);
    traffic.push_leaf();
    traffic.long_leaf(1, 256);
    traffic.push_leaf();
    traffic.long_leaf(2, 256);
    traffic.push_leaf(1);
    traffic.add(traffic.hit_triangle(4, 2.5, 0.5, 0.0, 9001), 1);
    traffic.push_leaf();
    traffic.add(traffic.miss_triangle(3, 9002), 0);
    traffic.push_leaf();
    traffic.long_leaf(3, 256);
    traffic.push_leaf();
    traffic.add(traffic.hit_triangle(6, 2.5, 0.5, 0.0, 9003), 1);
    traffic.push_leaf();
    traffic.check_window_rule();
    wait_done();
    if (first_fill_edge.size() != 7) fail($sformatf("%0d leaves seen where 257 transfers without fill_last make two", first_fill_edge.size()));
    check_counters();

    // TEST_COUNT on past 2^16, into its upper half
    for (int leaf = 4; leaf < 34; leaf++) begin
      traffic.long_leaf(leaf, 256);
      traffic.push_leaf();
    end
    traffic.check_window_rule();
    wait_done();
    if (model_tests < 65600) fail($sformatf("test construction: %0d tests do not reach the upper half of TEST_COUNT", model_tests));
    check_counters();
  endtask

  task automatic test_random();
    logic [31:0] tmin_choices [6];
    int pick;
    tmin_choices = '{32'h0, 32'h80000000, to_fp32(1.5), 32'hFF800000, to_fp32(-2.0), 32'h7FC00000};
    pick = $urandom_range(99);
    if (pick >= 40) begin
      ahb_write(TMIN, tmin_choices[(pick < 90) ? pick % 5 : 5]);
      if ($urandom_range(3) == 0) ahb_write(TILE_ENABLE, 32'($urandom_range(255)));
      settle_settings();
    end
    for (int s = 0; s < 8; s++) traffic.random_ray(s);
    ready_mode = 1;
    for (int leaf = 0; leaf < 64; leaf++) begin
      fill_gap_percent = ($urandom_range(3) == 0) ? $urandom_range(60) : 0;
      ready_percent = $urandom_range(100, 20);
      if ($urandom_range(99) < 35) repeat ($urandom_range(3, 1)) traffic.random_ray($urandom_range(7));
      traffic.random_leaf(($urandom_range(9) == 0) ? $urandom_range(256, 65) : $urandom_range(64, 1));
      traffic.push_leaf();
      if ($urandom_range(4) == 0) clk_step($urandom_range(200));
    end
    wait_done(30000);
    check_counters();
  endtask

  task automatic test_ties();
    int overhead;
    for (int k = 0; k < 8; k++) begin
      traffic.origin[k] = point(8.0 * (k % 4) - 12.0, 8.0 * (k / 4) - 4.0, -10.0);
      traffic.dir[k] = point((k % 3 == 1) ? 1.0 : 0.0, (k % 3 == 2) ? -1.0 : 0.0, (k % 3 == 0) ? 1.0 : 8.0);
      traffic.across_u[k] = point(1, 0, 0);
      traffic.across_v[k] = point(0, 1, 0);
      traffic.across_w[k] = point(0, 0, 1);
    end

    // two rays led by x and y, far from the others and out of the planes that hold them
    traffic.origin[3] = point(-22.0, 30.0, 0.0);
    traffic.dir[3] = point(8.0, 0.0, 1.0);
    traffic.across_u[3] = point(0, 1, 0);
    traffic.across_v[3] = point(0, 0, 1);
    traffic.across_w[3] = point(1, 0, 0);
    traffic.origin[7] = point(30.0, -22.0, 3.0);
    traffic.dir[7] = point(0.0, 8.0, -1.0);
    traffic.across_u[7] = point(0, 0, 1);
    traffic.across_v[7] = point(1, 0, 0);
    traffic.across_w[7] = point(0, 1, 0);
    for (int k = 0; k < 8; k++) traffic.queue_ray(k, fp_vector(traffic.origin[k]), fp_vector(traffic.dir[k]), INFINITY);
    wait_rays();

    for (int leaf = 0; leaf < 12; leaf++) begin
      traffic.tie_leaf(leaf);
      traffic.push_leaf();
    end
    traffic.check_window_rule();
    wait_done();
    overhead = leaf_overhead(0, 11);
    $display("ties: leaf overhead %0d cycles", overhead);
    if (overhead > 13) fail($sformatf("leaves with zero edge products followed %0d cycles apart", 64 + overhead));

    // moments that carry when rounded, one ray per component and sign
    traffic.rounding_leaf(90000);
    wait_rays();
    traffic.push_leaf();
    wait_done();

    // block exponent carries, and t beyond the FP32 range
    traffic.extreme_leaf(95000);
    wait_rays();
    traffic.push_leaf();
    wait_done();

    // ties decided by the second cross product, and by the first
    for (int round = 0; round < 12; round++) begin
      traffic.crossing_leaf(200000 + 100 * round);
      wait_rays();
      traffic.push_leaf();
      wait_done();
    end

    // numerator alignment and rounding
    for (int round = 0; round < 16; round++) begin
      traffic.numerator_leaf(300000 + 100 * round);
      wait_rays();
      traffic.push_leaf();
      wait_done();
    end
    check_counters();
  endtask

  // leaves of 8 to 12 triangles back to back, each gap measured at the fill port
  task automatic test_leaf_gap();
    int sizes [$];
    int worst;
    int total;
    int gapped;
    traffic.load_scene();
    wait_rays();
    for (int leaf = 0; leaf < 40; leaf++) begin
      int unsigned base;
      base = 1000 * (leaf + 1);
      sizes.push_back(8 + leaf % 5);
      for (int k = 0; k < sizes[leaf]; k++) begin
        if (k == 2 && leaf % 2 == 0) traffic.add(traffic.hit_triangle(leaf % 8, 2.0 + leaf % 5, 0.5, 0.2 * leaf, base + k), 1);
        else traffic.add(traffic.miss_triangle(leaf * 13 + k, base + k), 0);
      end
      traffic.push_leaf();
    end
    traffic.check_window_rule();
    wait_done();

    worst = 0;
    total = 0;
    gapped = 0;
    for (int k = 2; k < sizes.size(); k++) begin
      int gap;
      gap = first_fill_edge[k] - first_fill_edge[k - 1] - sizes[k - 1];
      total += gap;
      if (gap > 0) gapped++;
      if (gap > worst) worst = gap;
    end
    $display("leaf_gap: %0d of %0d leaves of 8 to 12 triangles started late, by up to %0d and %0d cycles in all", gapped,
             sizes.size() - 2, worst, total);
    if (worst > 0) fail($sformatf("leaves of 8 to 12 triangles followed each other with gaps of up to %0d cycles", worst));
    check_counters();
  endtask

  task automatic wait_rays_within(int limit, string what);
    int start;
    start = cycle;
    while (traffic.ray_queue.size() != 0 && cycle - start < limit) clk_step();
    if (traffic.ray_queue.size() != 0)
      fail($sformatf("%s not taken within %0d cycles, ray_ready %b with %0d leaves waiting for results", what, limit, ray_ready,
                     pending.size()));
  endtask

  function automatic string result_text(int leaf, int slot);
    logic [64:0] value;
    if (!result_of.exists(8 * leaf + slot)) return "no result";
    value = result_of[8 * leaf + slot];
    return $sformatf("hit %0d id %08x t %08x", value[64], value[63:32], value[31:0]);
  endfunction

  // Rays Ra and Rb wait behind leaf B while res_ready is low, leaves C1 to C3 begin behind them, and ray Rc
  // is taken as Ra and Rb are loaded. Rc must be loaded after C3 and before leaf D, which is sent delay
  // cycles after Rc.
  task automatic begun_leaves_round(int delay, int unsigned base);
    int first;
    int late_ray;
    ray_t old_ray;
    ray_t late;
    logic [511:0] late_words [2];
    traffic.load_scene();
    wait_rays_within(200, "the scene's rays");
    old_ray = traffic.scene[1];

    // leaves A and B held behind their results
    ready_mode = 3;
    first = first_fill_edge.size();
    for (int k = 0; k < 2; k++) begin
      traffic.add(traffic.cover_triangle(4.0 + k, base + k), 8);
      traffic.push_leaf();
    end
    wait_leaf_closed(first + 1);
    clk_step(100);
    if (res_valid !== 1'b1 || result_edge_of.exists(first))
      fail("test construction: the results of leaf A are not held in the output buffer");

    // Ra and Rb wait for B, then C1 to C3 begin
    traffic.place_ray(2, point(1.0, -1.0, -6.0), point(0.01, -0.0075, 1.0), to_fp32(100.0));
    traffic.place_ray(6, point(1.0, 1.0, -7.0), point(0.01, 0.0075, 1.0), to_fp32(100.0));
    wait_rays_within(100, "rays Ra and Rb");
    clk_step(11);
    for (int k = 0; k < 3; k++) begin
      traffic.add(traffic.cover_triangle(3.0 + 0.5 * k, base + 10 + k), 8);
      traffic.push_leaf();
    end
    clk_step(60);
    if (first_fill_edge.size() != first + 5)
      fail($sformatf("test construction: %0d of leaves C1 to C3 begun while res_ready was low", first_fill_edge.size() - first - 2));

    // Rc offered as res_ready rises
    ready_mode = 0;
    traffic.place_ray(1, point(-1.0, -1.0, -5.0), point(-0.01, -0.0075, 1.0), to_fp32(100.0));
    late = traffic.scene[1];
    wait_rays_within(200, "ray Rc");
    late_ray = last_ray_edge;
    if (result_edge_of.exists(first + 2)) fail("test construction: leaf C1 had its results before ray Rc was taken");

    // D and E, each hit by Rc
    clk_step(delay);
    for (int k = 0; k < 2; k++) begin
      late_words[k] = traffic.cover_triangle(6.0 + k, base + 20 + k);
      traffic.add(late_words[k], 8);
      traffic.push_leaf();
    end
    wait_done(3000);
    if (first_fill_edge.size() < first + 7 || first_fill_edge[first + 5] <= late_ray)
      fail("test construction: leaf D began before ray Rc was taken");
    for (int k = 0; k < 2; k++) begin
      exact_t due;
      exact_t earlier;
      due = model_exact(late, late_words[k][479:0]);
      earlier = model_exact(old_ray, late_words[k][479:0]);
      if (!due.hit || due.t == earlier.t) fail("test construction: Rc and the ray before it give one t");
      if (!result_of.exists(8 * (first + 5 + k) + 1) || result_of[8 * (first + 5 + k) + 1] !== {1'b1, base + 20 + k, due.t})
        fail($sformatf("leaf %s sent %0d cycles after Rc, slot 1: %s, where ray Rc gives t %08x and the ray before it t %08x",
                       (k == 0) ? "D" : "E", delay, result_text(first + 5 + k, 1), due.t, earlier.t));
    end

    // the port goes on taking rays, and the leaves after them use them
    for (int k = 0; k < 3; k++) begin
      traffic.place_ray(3 + k, point(-2.0 + k, 0.5, -6.5), point(0.01 * k, 0.01, 1.0), to_fp32(100.0));
      traffic.add(traffic.cover_triangle(2.0 + k, base + 30 + k), 8);
      traffic.push_leaf();
    end
    wait_done(3000);
    if (traffic.ray_queue.size() != 0) begin
      fail($sformatf("ray port locked: ray_ready %b with %0d rays offered and the block idle", ray_ready, traffic.ray_queue.size()));
      traffic.forget_rays();
    end
  endtask

  // D's first transfer is swept across the starts of C1 to C3; the first failing round ends the test
  task automatic test_ray_after_begun_leaves();
    int failed;
    for (int delay = 0; delay <= 32; delay++) begin
      failed = fail_count;
      begun_leaves_round(delay, 700000 + 100 * delay);
      if (fail_count != failed) break;
    end
    if (fail_count == failed) check_counters();
  endtask

  // Planes through the origins of rays along +x, so that n.o equals the offset exactly and t is +0. Every
  // edge has e = 0 and f along +x, so the rays pass all three on the positive side.
  function automatic logic [511:0] origin_plane(block_t line, logic [7:0] offset_exponent, logic [47:0] offset, logic [31:0] id);
    logic [511:0] word;
    block_t normal;
    word = '0;
    normal = '{e: 8'd141, z: 16'd0, y: 16'd0, x: 16'd1};
    for (int k = 0; k < 3; k++) word[112 * k + 56 +: 56] = line;
    word[391:336] = normal;
    word[447:440] = offset_exponent;
    word[439:392] = offset;
    word[479:448] = id;
    return word;
  endfunction

  task automatic test_zero_numerator();
    logic [511:0] planes [6];
    real far;
    int first;
    int failed;
    exact_t x;
    failed = fail_count;
    expect_register(TMIN, 32'h0);
    expect_register(TILE_ENABLE, 32'hFF);

    // slots 0 and 1 take the two cases, 2 and 3 origins one mantissa unit off the plane, 4 to 7 other directions
    far = 2.0 ** 100;
    traffic.queue_ray(0, fp_vector(point(far, 0.0, 0.0)), fp_vector(point(2.0 ** -100, 0.0, 0.0)), INFINITY);
    traffic.queue_ray(1, fp_vector(point(0.0, 2.0 ** 122, 0.0)), fp_vector(point(2.0 ** -126, 0.0, 0.0)), INFINITY);
    traffic.queue_ray(2, fp_vector(point(16383.0 * 2.0 ** 86, 0.0, 0.0)), fp_vector(point(2.0 ** -100, 0.0, 0.0)), INFINITY);
    traffic.queue_ray(3, fp_vector(point(16385.0 * 2.0 ** 86, 0.0, 0.0)), fp_vector(point(2.0 ** -100, 0.0, 0.0)), INFINITY);
    traffic.queue_ray(4, fp_vector(point(far, 0.0, 0.0)), fp_vector(point(2.0 ** -60, 0.0, 0.0)), INFINITY);
    traffic.queue_ray(5, fp_vector(point(far, 0.0, 0.0)), fp_vector(point(2.0 ** -95, 0.0, 0.0)), INFINITY);
    traffic.queue_ray(6, fp_vector(point(far, 0.0, 0.0)), fp_vector(point(1.0, 0.0, 0.0)), INFINITY);
    traffic.queue_ray(7, fp_vector(point(far, 0.0, 0.0)), fp_vector(point(2.0 ** -126, 0.0, 0.0)), INFINITY);
    wait_rays();

    // offset 2^100 and 0, then one unit above and below each
    planes[0] = origin_plane(traffic.scene[0].d, 8'd253, 48'd1 << 20, 32'h1234);
    planes[1] = origin_plane(traffic.scene[0].d, 8'd0, 48'd0, 32'h5678);
    planes[2] = origin_plane(traffic.scene[0].d, 8'd253, (48'd1 << 20) - 48'd1, 32'h1235);
    planes[3] = origin_plane(traffic.scene[0].d, 8'd253, (48'd1 << 20) + 48'd1, 32'h1236);
    planes[4] = origin_plane(traffic.scene[0].d, 8'd0, 48'd1, 32'h5679);
    planes[5] = origin_plane(traffic.scene[0].d, 8'd0, '1, 32'h567A);

    x = model_exact(traffic.scene[0], planes[0][479:0]);
    if (!x.hit || x.t !== 32'h0) fail($sformatf("model: slot 0 and offset 2^100 give hit %0d t %08x where t = +0 is due", x.hit, x.t));
    x = model_exact(traffic.scene[1], planes[1][479:0]);
    if (!x.hit || x.t !== 32'h0) fail($sformatf("model: slot 1 and offset 0 give hit %0d t %08x where t = +0 is due", x.hit, x.t));
    for (int s = 4; s < 8; s++) begin
      x = model_exact(traffic.scene[s], planes[0][479:0]);
      if (!x.hit || x.t !== 32'h0) fail($sformatf("model: slot %0d and offset 2^100 give hit %0d t %08x where t = +0 is due", s, x.hit, x.t));
    end
    for (int s = 2; s < 4; s++)
      if (model_exact(traffic.scene[s], planes[0][479:0]).hit) fail($sformatf("test construction: slot %0d lies on the plane", s));

    first = first_fill_edge.size();
    for (int k = 0; k < 6; k++) begin
      traffic.add(planes[k]);
      traffic.push_leaf();
    end
    wait_done();

    if (result_of.exists(8 * first) && result_of[8 * first] === {1'b1, 32'h1234, 32'h0}
        && result_of.exists(8 * first + 9) && result_of[8 * first + 9] === {1'b1, 32'h5678, 32'h0})
      $display("zero_numerator: both cases give t = +0");
    else
      fail($sformatf("zero numerator: slot 0 %s and slot 1 %s, where hit 1, id 00001234 and 00005678, t 00000000 are due",
                     result_text(first, 0), result_text(first + 1, 1)));
    for (int s = 4; s < 8; s++)
      if (!result_of.exists(8 * first + s) || result_of[8 * first + s] !== {1'b1, 32'h1234, 32'h0})
        fail($sformatf("zero numerator: slot %0d (direction 2^%0d) %s where t = +0 is due", s, int'(traffic.scene[s].d.e) - 127,
                       result_text(first, s)));

    // the model counts only the leaves whose results matched
    if (fail_count == failed) check_counters();
  endtask

  // leaves of one size, candidates of slot 0 bunched at the start of every 64 triangles or one per leaf;
  // the pattern repeats every period leaves
  task automatic burst_stream(int leaves, int size, int burst, bit spread, int period, int unsigned base, output int overhead,
                              output int drift);
    int first;
    int position;
    int span;
    string kind;
    traffic.stream_candidates.delete();
    traffic.stream_ends.delete();
    first = first_fill_edge.size();
    position = 0;
    for (int leaf = 0; leaf < leaves; leaf++) begin
      for (int k = 0; k < size; k++) begin
        real t;
        t = 2.0 + position % 7;
        if (spread ? (k == (3 * leaf) % size) : (position % 64 < burst))
          traffic.add(triangle(point(t, -0.5, -0.5), point(t, 0.6, -0.3), point(t, -0.2, 0.7), base + position), 1);
        else traffic.add(triangle(point(t, 2.5, -0.5), point(t, 3.6, -0.3), point(t, 2.8, 0.7), base + position), 0);
        position++;
      end
      traffic.push_leaf();
    end
    traffic.check_window_rule();
    wait_done();

    // Each result is timed against the end of its leaf's words at one word a cycle, and compared with
    // the leaf a whole number of periods earlier, which holds its candidates in the same places. The
    // first 4 leaves are left out as the start of the stream.
    overhead = last_fill_edge - first_fill_edge[first] + 1 - leaves * size;
    span = period * ((leaves - 4 - period) / period);
    if (span < period) fail($sformatf("test construction: %0d leaves hold less than two periods of %0d", leaves - 4, period));
    drift = -(1 << 30);
    for (int leaf = 4 + span; leaf < leaves; leaf++) begin
      int lag;
      int earlier;
      if (!result_edge_of.exists(first + leaf) || !result_edge_of.exists(first + leaf - span)) continue;
      lag = result_edge_of[first + leaf] - first_fill_edge[first] - (leaf + 1) * size;
      earlier = result_edge_of[first + leaf - span] - first_fill_edge[first] - (leaf - span + 1) * size;
      if (lag - earlier > drift) drift = lag - earlier;
    end
    kind = spread ? "one per leaf" : "bunched";
    $display("leaf_ends_after_burst: %0d leaves of %0d, %0d candidates per 64 %s: %0d transfers in %0d cycles, results up to %0d cycles later than %0d leaves before",
             leaves, size, spread ? 64 / size : burst, kind, leaves * size, leaves * size + overhead, drift, span);
  endtask

  // The stream without candidates takes 641 cycles for its 640 transfers, and its results keep their
  // distance exactly. The limits leave 3 cycles more for the fill and 2 for the results, against the
  // 80 and more that a unit falling behind loses over 640 triangles.
  localparam int BURST_FILL_SLACK = 4;
  localparam int BURST_DRIFT_SLACK = 2;

  task automatic test_leaf_ends_after_burst();
    int bursts [4];
    int sizes [4];
    int counts [4];
    int periods [4];
    int overhead;
    int drift;
    int failed;
    failed = fail_count;
    expect_register(TMIN, 32'h0);
    expect_register(TILE_ENABLE, 32'hFF);

    // slot 0 tests alone, the other slots hold void rays
    traffic.queue_ray(0, '0, fp_vector(point(1.0, 0.0, 0.0)), INFINITY);
    for (int s = 1; s < 8; s++) traffic.queue_ray(s, '0, '0, INFINITY);
    wait_rays();

    // reference without candidates
    burst_stream(40, 16, 0, 0, 4, 800000, overhead, drift);
    if (overhead > BURST_FILL_SLACK || drift > BURST_DRIFT_SLACK)
      fail($sformatf("leaves of 16 without candidates: %0d cycles of fill overhead and %0d of drift", overhead, drift));

    // bunched at the keep-up limit and one below it, then leaves of 13 with their ends behind the burst
    bursts = '{(64 - 4) / cycles_per_candidate, (64 - 4) / cycles_per_candidate - 1, (64 - 5) / cycles_per_candidate, 1};
    sizes = '{16, 16, 13, 16};
    counts = '{40, 40, 132, 40};
    periods = '{4, 4, 64, 16};
    for (int p = 0; p < 4; p++) begin
      burst_stream(counts[p], sizes[p], bursts[p], p == 3, periods[p], 810000 + 10000 * p, overhead, drift);
      if (overhead > BURST_FILL_SLACK || drift > BURST_DRIFT_SLACK)
        fail($sformatf("leaves of %0d, %0d candidates per 64 at %0d cycles each: %0d fill transfers took %0d cycles (limit %0d), results fell %0d cycles further behind (limit %0d)",
                       sizes[p], (p == 3) ? 64 / sizes[p] : bursts[p], cycles_per_candidate, counts[p] * sizes[p],
                       counts[p] * sizes[p] + overhead, counts[p] * sizes[p] + BURST_FILL_SLACK, drift, BURST_DRIFT_SLACK));
    end
    if (fail_count == failed) check_counters();
  endtask

  // hresetn low at one hclk edge, with TILE_ENABLE 0x0F applied and the block idle, then six leaves
  // that every ray hits. Once a leaf has used the reset values, no later leaf may use 0x0F. Each period
  // is run after one and after two settings changes, because a toggle handshake can fail after an odd
  // number of copies alone.
  task automatic test_fabric_reset_short();
    real periods [3];
    int failed;
    failed = fail_count;
    periods = '{6.0, 10.0, 25.0};
    traffic.load_scene();
    wait_rays();
    for (int round = 0; round < 6; round++) begin
      real period;
      int first;
      int first_reset;
      string used;
      period = periods[round / 2];
      hclk_period = period;
      hclk_step(2);
      if (round % 2 == 1) begin
        ahb_write(TMIN, 32'h0);
        settle_settings();
      end
      ahb_write(TILE_ENABLE, 32'h0F);
      settle_settings();
      wait_done();

      // hresetn changes 0.1 ns after the edges, as a fabric that releases it with its clock
      @(posedge hclk);
      #(0.1);
      hresetn = 0;
      fabric_reset_values();
      @(posedge hclk);
      #(0.1);
      hresetn = 1;

      first = first_fill_edge.size();
      for (int leaf = 0; leaf < 6; leaf++) begin
        traffic.add(traffic.cover_triangle(2.0 + leaf, 900000 + 10 * round + leaf), 8);
        traffic.push_leaf();
      end
      wait_done();

      // the tiles that each leaf used, from the slots that hit
      used = "";
      first_reset = -1;
      for (int leaf = first; leaf < first + 6; leaf++) begin
        logic [7:0] tiles;
        for (int s = 0; s < 8; s++) tiles[s] = result_of.exists(8 * leaf + s) ? result_of[8 * leaf + s][64] : 1'b0;
        used = {used, $sformatf(" %02x", tiles)};
        if (tiles == 8'hFF && first_reset < 0) first_reset = leaf;
        if (first_reset >= 0 && tiles != 8'hFF)
          fail($sformatf("hclk %0.1f ns: leaf %0d of 6 used TILE_ENABLE %02x after leaf %0d had used the reset value FF", period,
                         leaf - first + 1, tiles, first_reset - first + 1));
      end
      $display("fabric_reset_short: hclk %0.1f ns, %0d settings changes before the reset, TILE_ENABLE of the six leaves:%s", period,
               1 + round % 2, used);
      if (first_reset < 0)
        fail($sformatf("hclk %0.1f ns: none of the six leaves after the reset used the reset value FF, so their order was not checked",
                       period));

      expect_register(TILE_ENABLE, 32'hFF);
      settle_settings();
      traffic.add(traffic.cover_triangle(8.5, 900100 + round), 8);
      traffic.push_leaf();
      wait_done();
    end
    hclk_period = HCLK_PERIOD;
    hclk_step(2);
    if (fail_count == failed) check_counters();
  endtask

  // fill port tests

  function automatic int words_taken(int index);
    if (building != null && building.index == index) return building.size;
    foreach (pending[k])
      if (pending[k].index == index) return pending[k].size;
    return (first_fill_edge.size() > index) ? 256 : 0;
  endfunction

  task automatic noisy_fill();
    fill_noise = 1;
    noise_word = traffic.cover_triangle(-6.5, 32'hBAD00000);
  endtask

  task automatic test_fill_gaps();
    logic [15:0] patterns [6];
    int periods [6];
    int sizes [6];
    int number;
    patterns = '{16'b01, 16'b011, 16'b0001, 16'b01111, 16'b1000_0111, 16'b1_0101_1011};
    periods = '{2, 3, 4, 5, 8, 9};
    sizes = '{1, 2, 7, 13, 64, 3};
    traffic.load_scene();
    wait_rays();
    noisy_fill();
    number = 0;

    // offers only in the cycles that a repeating pattern allows
    for (int p = 0; p < 6; p++) begin
      fill_pattern = patterns[p];
      fill_pattern_period = periods[p];
      for (int leaf = 0; leaf < 3; leaf++) begin
        traffic.depth_leaf(number, sizes[(p + leaf) % 6]);
        traffic.push_leaf();
        number++;
      end
      while (traffic.fill_queue.size() != 0) clk_step();
    end
    fill_pattern = 16'h0001;
    fill_pattern_period = 1;

    // gaps before the first and the last word of a leaf, and before the 256th word of a leaf without fill_last
    for (int leaf = 0; leaf < 8; leaf++) begin
      int size;
      size = (leaf == 5) ? 256 : 1 + (leaf * 5) % 14;
      traffic.depth_leaf(number, size);
      traffic.space(0, (leaf % 2) ? 2 : 1);
      if (size > 1) traffic.space(size - 1, 1 + leaf % 3);
      traffic.push_leaf(leaf == 5);
      number++;
    end

    // random gaps, each leaf with its own rate, and random res_ready
    ready_mode = 1;
    for (int leaf = 0; leaf < 16; leaf++) begin
      fill_gap_percent = $urandom_range(80, 5);
      ready_percent = $urandom_range(100, 30);
      if (leaf % 4 == 3) traffic.workload_leaf(number);
      else traffic.depth_leaf(number, $urandom_range(40, 1));
      traffic.push_leaf();
      number++;
      while (traffic.fill_queue.size() != 0) clk_step();
    end
    wait_done(30000);
    fill_gap_percent = 0;
    ready_mode = 0;
    $display("fill_gaps: %0d leaves, %0d words, %0d single-cycle and %0d long waits of an offered word", number, fill_transfers,
             stall_single, stall_long);
    check_counters();
  endtask

  // Leaf k ends in heavy triangles that overload the queue, so that its reads are dropped and replayed
  // while leaf k + 2 refills the same bank. Every triangle of leaf k + 2 where the overload starts is
  // nearer than any of leaf k, so a replay that read new data would change the results of leaf k.
  // With a delay, leaf k + 2 is held back until that many cycles after the first transfer of leaf k, so
  // that its words stream into the bank while the replays read it.
  task automatic replay_leaves(int number, int size, int heavy, int delay = 0, int refill_size = 0);
    int unsigned base;
    int first;
    first = first_fill_edge.size();
    base = 1000 * (number + 1);
    for (int k = 0; k < size; k++) begin
      if (k < size - heavy) traffic.add(traffic.miss_triangle(number * 17 + k, base + k), 0);
      else traffic.add(traffic.cover_triangle(12.0 - 0.25 * (k - size + heavy), base + k), 8);
    end
    traffic.push_leaf();
    traffic.depth_leaf(number + 1, 8);
    traffic.push_leaf();
    if (delay > 0) begin
      wait_leaf_opened(first);
      while (cycle < first_fill_edge[first] + delay) clk_step();
    end
    base = 1000 * (number + 3);
    for (int k = 0; k < ((refill_size > 0) ? refill_size : size); k++) begin
      if (k < size - heavy) traffic.add(traffic.miss_triangle(number * 19 + k, base + k), 0);
      else traffic.add(traffic.cover_triangle(-5.0 + 0.1 * (k - size + heavy), base + k), 8);
    end
    traffic.push_leaf();
  endtask

  // waits: the times that a word of leaf k + 2 waited at the port before leaf k had its results
  task automatic replay_round(int number, int size, int heavy, int delay, output int first, output int waits);
    int waited;
    first = first_fill_edge.size();
    replay_leaves(number, size, heavy, delay);
    wait_leaf_opened(first + 2);
    waited = stall_count;
    while (!result_edge_of.exists(first) && cycle - test_start < cycle_limit) clk_step();
    waits = stall_count - waited;
  endtask

  task automatic test_replay_refill();
    int sizes [4];
    int delays [4];
    traffic.load_scene();
    wait_rays();
    // The last round holds the refill back for two leaf lengths and 20 cycles, until the old leaf's
    // last read has released the bank, so that the refill streams while the replays read.
    sizes = '{64, 40, 256, 228};
    delays = '{0, 0, 0, 476};
    for (int round = 0; round < 4; round++) begin
      int first;
      int waits;
      int single;
      single = stall_single;
      replay_round(10 * round, sizes[round], 28, delays[round], first, waits);
      $display("replay_refill: leaf %0d of %0d triangles, the refill by leaf %0d waited %0d times before its results, %0d times for one cycle",
               first, sizes[round], first + 2, waits, stall_single - single);
      if (waits < 3) fail($sformatf("test construction: the refill by leaf %0d waited only %0d times for leaf %0d", first + 2, waits, first));
      wait_done(30000);
    end
    check_counters();
  endtask

  task automatic test_fill_stall();
    int first;
    int waits;
    int single;
    traffic.load_scene();
    wait_rays();
    noisy_fill();

    // banks full while res_ready is low
    ready_mode = 3;
    for (int leaf = 0; leaf < 10; leaf++) begin
      traffic.depth_leaf(leaf, 48);
      traffic.push_leaf();
    end
    clk_step(900);
    if (stall_longest < 300) fail($sformatf("test construction: fill_ready was low for at most %0d cycles with res_ready low", stall_longest));
    $display("fill_stall: an offered word waited %0d cycles with res_ready low", stall_longest);

    // res_ready low in long stretches, with short leaves and gaps on fill_valid
    ready_mode = 2;
    fill_gap_percent = 20;
    for (int leaf = 10; leaf < 24; leaf++) begin
      traffic.depth_leaf(leaf, 1 + (leaf * 11) % 40);
      traffic.push_leaf();
    end
    wait_done(30000);
    ready_mode = 0;
    fill_gap_percent = 0;
    if (stall_long < 3) fail($sformatf("test construction: only %0d long waits at the fill port", stall_long));

    // a replay read and a refill write meeting on one bank
    single = stall_single;
    replay_round(30, 228, 28, 476, first, waits);
    wait_done(30000);
    $display("fill_stall: %0d long waits, %0d single-cycle waits in the replay with refill", stall_long, stall_single - single);
    if (stall_single == single) fail("test construction: fill_ready never fell for a single cycle while a replay met the refill of its bank");
    check_counters();
  endtask

  // Two leaves fill both banks while CONTROL.ENABLE is clear, and the input buffer takes what follows.
  task automatic test_fill_stage_last();
    int first_sizes [3];
    int second_sizes [3];
    int tail_sizes [3];
    int number;
    first_sizes = '{6, 256, 1};
    second_sizes = '{3, 2, 1};
    tail_sizes = '{1, 2, 3};
    traffic.load_scene();
    wait_rays();
    noisy_fill();
    number = 0;
    for (int round = 0; round < 3; round++) begin
      int words;
      int extra;
      ahb_write(CONTROL, 32'h0);
      settle_settings();
      words = fill_transfers;
      traffic.depth_leaf(number, first_sizes[round]);
      traffic.push_leaf(first_sizes[round] == 256);
      traffic.depth_leaf(number + 1, second_sizes[round]);
      traffic.push_leaf();
      for (int leaf = 0; leaf < 3; leaf++) begin
        traffic.depth_leaf(number + 2 + leaf, tail_sizes[round]);
        traffic.push_leaf();
      end
      number += 5;
      clk_step(400);
      extra = fill_transfers - words - first_sizes[round] - second_sizes[round];
      if (extra != FILL_BUFFER_WORDS)
        fail($sformatf("%0d words taken beyond the two leaves in the banks, where exactly %0d is due", extra, FILL_BUFFER_WORDS));
      if (round == 0 && building != null) fail("test construction: the word in the input buffer does not end a leaf");
      ahb_write(CONTROL, 32'h1);
      wait_done();
    end

    // one-word leaves with res_ready low, so that the full input buffer always holds a leaf end
    ready_mode = 3;
    for (int leaf = 0; leaf < 12; leaf++) begin
      traffic.depth_leaf(number, 1);
      traffic.push_leaf();
      number++;
    end
    clk_step(400);
    if (building != null) fail("test construction: a one-word leaf is still open at the stall");
    ready_mode = 0;
    wait_done();

    // a leaf whose last word waits in the input buffer for the replays of the old leaf in its bank
    for (int round = 0; round < 2; round++) begin
      int first;
      bit seen;
      first = first_fill_edge.size();
      replay_leaves(number, 40, 28, 0, 37 + 2 * round);
      traffic.depth_leaf(number + 3, 5);
      traffic.push_leaf();
      number += 4;
      seen = 0;
      while (!result_edge_of.exists(first) && cycle - test_start < cycle_limit) begin
        clk_step();
        if (stall_run > 0 && building == null && first_fill_edge.size() == first + 3) seen = 1;
      end
      if (!seen) fail($sformatf("test construction: the port never waited behind the last word of leaf %0d", first + 2));
      wait_done(30000);
    end
    check_counters();
  endtask

  // rst_n falls offset ns after a clk edge and rises low_cycles later, a quarter period after an edge
  task automatic reset_pulse(real offset, int low_cycles);
    @(posedge clk);
    #(offset);
    rst_n = 0;
    reset_fall_cycle = cycle;
    reset_rise_cycle = 1 << 30;
    reset_edge_words = 0;
    first_fill_after_reset = -1;
    clk_step(low_cycles);
    rst_n = 1;
    reset_rise_cycle = cycle;
  endtask

  // the port must be busy across the release, and the first word is due on the fourth edge after it
  task automatic check_release(string where);
    int release_cycle;
    release_cycle = reset_rise_cycle;
    if (traffic.fill_queue.size() == 0) fail($sformatf("test construction: no word offered at the release (%s)", where));
    while (first_fill_after_reset < 0 && cycle < release_cycle + 40) clk_step();
    $display("reset_fill: %s, %0d words taken in the two edges after rst_n fell, first word after release at edge %0d", where,
             reset_edge_words, first_fill_after_reset - release_cycle);
    if (first_fill_after_reset != release_cycle + 4)
      fail($sformatf("%s: first fill transfer after release at edge %0d, due at edge 4", where, first_fill_after_reset - release_cycle));
  endtask

  task automatic test_reset_fill();
    int first;

    // words flowing into a free bank while another leaf streams
    traffic.load_scene();
    wait_rays();
    noisy_fill();
    for (int leaf = 0; leaf < 4; leaf++) begin
      traffic.depth_leaf(leaf, 64);
      traffic.push_leaf();
    end
    wait_leaf_opened(1);
    clk_step(20);
    reset_pulse(0.2, 3);
    check_release("words flowing");
    wait_done();

    // both banks and the input buffer full, res_ready low
    traffic.load_scene();
    wait_rays();
    ready_mode = 3;
    for (int leaf = 4; leaf < 14; leaf++) begin
      traffic.depth_leaf(leaf, 40);
      traffic.push_leaf();
    end
    clk_step(900);
    if (stall_run < 100) fail("test construction: the fill port was not held by full banks at the reset");
    reset_pulse(0.47, 5);
    ready_mode = 0;
    check_release("input buffer full");
    wait_done();

    // during a replay with the refill of its bank
    traffic.load_scene();
    wait_rays();
    first = first_fill_edge.size();
    replay_leaves(20, 48, 28);
    traffic.depth_leaf(40, 16);
    traffic.push_leaf();
    while (words_taken(first + 2) < 8) clk_step();
    if (result_edge_of.exists(first)) fail("test construction: the replayed leaf ended before the refill of its bank");
    reset_pulse(0.85, 2);
    check_release("replay with refill");
    wait_done(30000);

    // one-word leaves, each transfer a leaf end
    traffic.load_scene();
    wait_rays();
    for (int leaf = 0; leaf < 40; leaf++) begin
      traffic.depth_leaf(50 + leaf, 1);
      traffic.push_leaf();
    end
    clk_step(15);
    reset_pulse(0.6, 4);
    check_release("one-word leaves");
    wait_done();

    // every leaf after the resets with rays loaded again
    traffic.load_scene();
    wait_rays();
    for (int leaf = 0; leaf < 3; leaf++) begin
      traffic.workload_leaf(100 + leaf);
      traffic.push_leaf();
    end
    wait_done();
    check_counters();
  endtask

  // The output queue is a ring of eight leaf tags with two buffers for leaves with a hit, so a read
  // position that a reset leaves behind shows only after a count of leaf ends through the queue that is
  // not a multiple of eight, or an odd count of hits. Each round fills the ring with leaves without a
  // hit, lets three through and resets, then queues a leaf with a hit and one without. Five leaf ends
  // pass between the two resets, so whatever count earlier tests leave, one reset follows an odd count.
  task automatic test_reset_queue();
    int through;
    traffic.load_scene();
    wait_rays();
    through = 0;
    for (int round = 0; round < 2; round++) begin
      int number;
      int checked;
      int closed;
      int transfers;
      number = 100 * round;

      // ten leaves without a hit, held behind the first
      ready_mode = 3;
      checked = leaves_checked;
      closed = leaves_closed;
      transfers = result_transfers;
      for (int leaf = 0; leaf < 10; leaf++) begin
        for (int k = 0; k < 4; k++) traffic.add(traffic.miss_triangle(number + 4 * leaf + k, 1000 * (number + leaf + 1) + k), 0);
        traffic.push_leaf();
      end
      while (traffic.fill_queue.size() != 0 || building != null) clk_step();
      clk_step(100);
      if (leaves_closed - closed != 10 || result_transfers != transfers || res_valid !== 1'b1)
        fail($sformatf("test construction: %0d leaves taken and %0d results sent with res_ready low, res_valid %b", leaves_closed - closed,
                       result_transfers - transfers, res_valid));

      // three leaves sent, and the fourth left in the result register
      ready_mode = 0;
      while (leaves_checked - checked < 3) clk_step();
      ready_mode = 3;
      clk_step(2);
      through += leaves_checked - checked;
      if (leaves_checked - checked != 3 || res_valid !== 1'b1)
        fail($sformatf("test construction: %0d leaves sent before the reset, res_valid %b", leaves_checked - checked, res_valid));
      if (through % 2 == 0) fail($sformatf("test construction: %0d leaf ends through the output queue before the reset", through));
      $display("reset_queue: round %0d, rst_n falls after %0d leaf ends through the output queue", round, through);
      reset_pulse(0.35, 3);
      traffic.forget_rays();

      // two leaves with a hit and one without, the last two queued in the emptied queue
      traffic.load_scene();
      wait_rays();
      checked = leaves_checked;
      closed = leaves_closed;
      transfers = result_transfers;
      for (int leaf = 0; leaf < 2; leaf++) begin
        traffic.depth_leaf(number + 20 + leaf, 32);
        traffic.push_leaf();
      end
      for (int k = 0; k < 4; k++) traffic.add(traffic.miss_triangle(number + 60 + k, 1000 * (number + 60) + k), 0);
      traffic.push_leaf();
      while (traffic.fill_queue.size() != 0 || building != null) clk_step();
      clk_step(200);
      if (leaves_closed - closed != 3 || result_transfers != transfers || res_valid !== 1'b1)
        fail($sformatf("test construction: %0d leaves taken after the reset and %0d results sent with res_ready low, res_valid %b",
                       leaves_closed - closed, result_transfers - transfers, res_valid));
      ready_mode = 0;
      wait_done();
      through = leaves_checked - checked - 1;
    end
    check_counters();
  endtask

  // reset sweep set-ups, each with one leaf whose life the resets cover
  localparam int SWEEP_RAY = 0;
  localparam int SWEEP_WAITING = 1;
  localparam int SWEEP_REPLAY = 2;
  localparam int SWEEP_HELD = 3;
  localparam int SWEEP_KINDS = 4;
  localparam int SWEEP_HOLD = 60;

  string sweep_names [SWEEP_KINDS] = '{"ray in setup", "rays behind a paused leaf", "replay", "results held"};

  // a ray of the scene's grid, moved along z by shift so that a triangle meets it at another t than a stale ray
  function automatic void sweep_ray(int slot, real shift);
    traffic.place_ray(slot, point(-3.0 + 2.0 * (slot % 4), -1.0 + 2.0 * (slot / 4), -8.0 + shift),
                      point(0.02 * (slot % 4) - 0.03, 0.015 * (slot / 4) - 0.0075, 1.0), to_fp32(100.0));
  endfunction

  function automatic int loaded_slot(int count);
    int slots [$];
    for (int s = 0; s < 8; s++)
      if (traffic.scene_loaded[s]) slots.push_back(s);
    if (slots.size() == 0) begin
      fail("test construction: no slot holds a ray for the reset sweep");
      return 0;
    end
    return slots[count % slots.size()];
  endfunction

  task automatic sweep_begin(int kind, int number, output int leaf);
    int unsigned base;
    base = 2000000 + 1000 * number;
    leaf = first_fill_edge.size();
    case (kind)
      SWEEP_RAY: begin
        // the ray and the first word are offered together, so that both are taken on one edge
        sweep_ray((number + 1) % 8, 1.5);
        traffic.add(traffic.miss_triangle(number, base), 0);
        traffic.add(traffic.cover_triangle(2.5, base + 1));
        traffic.add(traffic.hit_triangle((number + 1) % 8, 1.5, 0.5, 0.1 * number, base + 2), 1);
        traffic.add(traffic.miss_triangle(number + 1, base + 3), 0);
        traffic.add(traffic.cover_triangle(4.0, base + 4));
        traffic.add(traffic.hit_triangle(loaded_slot(number), 2.0, 0.5, 0.2, base + 5), 1);
        traffic.add(traffic.miss_triangle(number + 2, base + 6), 0);
        traffic.add(traffic.miss_triangle(number + 3, base + 7), 0);
        traffic.push_leaf();
      end
      SWEEP_WAITING: begin
        traffic.add(traffic.cover_triangle(3.0, base));
        traffic.add(traffic.miss_triangle(number, base + 1), 0);
        traffic.push_leaf();
        leaf++;
        traffic.add(traffic.hit_triangle(loaded_slot(number), 2.5, 0.5, 0.3, base + 10), 1);
        traffic.add(traffic.cover_triangle(4.5, base + 11));
        traffic.add(traffic.miss_triangle(number + 1, base + 12), 0);
        traffic.space(2, 20);
        traffic.push_leaf();
      end
      SWEEP_REPLAY: begin
        // Single candidates on 30 triangles in a row fill the candidate queue. The misses behind them make
        // the leaf long enough that a replay delays its last read, and with it the refill of its bank.
        traffic.add(traffic.miss_triangle(number, base), 0);
        traffic.add(traffic.miss_triangle(number + 1, base + 1), 0);
        for (int k = 0; k < 30; k++)
          traffic.add(traffic.hit_triangle(loaded_slot(k), 2.0 + 0.7 * (k % 7), 0.4, 0.5 * k, base + 10 + k), 1);
        for (int k = 0; k < 12; k++) traffic.add(traffic.miss_triangle(number + 40 + k, base + 50 + k), 0);
        traffic.push_leaf();
        traffic.add(traffic.miss_triangle(number + 2, base + 100), 0);
        traffic.push_leaf();
        for (int k = 0; k < 32; k++) traffic.add(traffic.miss_triangle(number + 3 + k, base + 200 + k), 0);
        traffic.push_leaf();
      end
      default: begin
        // ten leaves of one to three words behind results that are not taken, four of them with a hit
        ready_mode = 3;
        for (int k = 0; k < 10; k++) begin
          if (k % 2 == 0 && k < 8) traffic.add(traffic.hit_triangle(loaded_slot(k), 2.0 + 0.5 * k, 0.5, k, base + 10 * k), 1);
          else traffic.add(traffic.miss_triangle(number + k, base + 10 * k), 0);
          for (int w = 1; w <= k % 3; w++) traffic.add(traffic.miss_triangle(number + k + 20 * w, base + 10 * k + w), 0);
          traffic.push_leaf();
        end
      end
    endcase
  endtask

  // set-up traffic at the given cycle after the first fill transfer of the swept leaf
  function automatic void sweep_continue(int kind, int number, int offset);
    if (kind == SWEEP_RAY && offset == 1) sweep_ray((number + 4) % 8, 1.5);
    if (kind == SWEEP_WAITING && offset == 1) begin
      sweep_ray((number + 2) % 8, 1.5);
      sweep_ray((number + 5) % 8, 1.5);
    end
    if (kind == SWEEP_HELD && offset == SWEEP_HOLD) ready_mode = 0;
  endfunction

  task automatic wait_leaf_within(int index, int limit, string what);
    int start;
    start = cycle;
    while (first_fill_edge.size() <= index && cycle - start < limit) clk_step();
    if (first_fill_edge.size() <= index) fail($sformatf("%s not taken within %0d cycles", what, limit));
  endtask

  // A set-up from an idle block, then rst_n low in cycle F + delay, where F is the edge of the swept leaf's
  // first fill transfer. Traffic offered across the release alternates between a leaf alone and a ray with
  // a leaf. A negative delay runs the set-up without reset and gives the leaf's life up to its last result.
  task automatic sweep_round(int kind, int delay, int number, output int life);
    int unsigned base;
    int leaf;
    int first;
    int results;
    int closed;
    int longest;
    int low;
    int release_cycle;
    int start;
    int behind;
    int slots [3];
    int ray_edges [$];
    real phase;
    real shift;
    bit with_ray;
    life = 0;
    wait_done(3000);
    for (int k = 0; k < 100 && (ray_ready !== 1'b1 || fill_ready !== 1'b1); k++) clk_step();
    if (ray_ready !== 1'b1 || fill_ready !== 1'b1)
      fail($sformatf("ray_ready %b and fill_ready %b for 100 cycles with the block idle", ray_ready, fill_ready));

    // traffic queued after the falling edge is offered by both drivers from the same edge
    @(negedge clk);
    #(0.1);
    results = result_transfers;
    closed = leaves_closed;
    longest = 0;
    sweep_begin(kind, number, leaf);
    wait_leaf_within(leaf, 200, $sformatf("the first word of the %s set-up", sweep_names[kind]));
    if (first_fill_edge.size() <= leaf) return;
    first = first_fill_edge[leaf];
    if (kind == SWEEP_RAY && last_ray_edge != first)
      fail($sformatf("test construction: ray taken at edge %0d and the first fill at edge %0d, meant to be one edge", last_ray_edge,
                     first));

    // reference round
    if (delay < 0) begin
      while ((!last_result_edge_of.exists(leaf) || cycle < first + SWEEP_HOLD) && cycle < first + 2000) begin
        sweep_continue(kind, number, cycle - first);
        if (kind == SWEEP_REPLAY && words_taken(leaf + 2) > 0 && stall_run > longest) longest = stall_run;
        if (kind == SWEEP_HELD && cycle == first + SWEEP_HOLD - 1
            && (result_transfers != results || res_valid !== 1'b1 || leaves_closed - closed != 10))
          fail($sformatf("test construction: %0d results sent and %0d leaves taken with res_ready low, res_valid %b",
                         result_transfers - results, leaves_closed - closed, res_valid));
        clk_step();
      end
      wait_done(3000);
      if (kind == SWEEP_WAITING && rays_behind_leaf != 2)
        fail($sformatf("test construction: %0d rays taken while the paused leaf was filled, where two were to wait",
                       rays_behind_leaf));

      // without a replay the refill waits for one pass of reads, about as many cycles as the leaf has words
      if (kind == SWEEP_REPLAY && longest < 48)
        fail($sformatf("test construction: the refill of the bank of a leaf of 44 triangles waited at most %0d cycles, too short for a replay",
                       longest));
      if (last_result_edge_of.exists(leaf)) life = last_result_edge_of[leaf] - first;
      $display("reset_sweep: %s, %0d cycles from the first fill transfer to the last result%s", sweep_names[kind], life,
               (kind == SWEEP_REPLAY) ? $sformatf(", refill held %0d cycles by the replay", longest) : "");
      return;
    end

    // rst_n falls at the given phase of the cycle
    phase = clk_period * (0.05 + 0.9 * ((number * 3) % 8) / 7.0);
    low = 2 + number % 5;
    while (cycle < first + delay - 1) begin
      sweep_continue(kind, number, cycle - first);
      clk_step();
    end
    if (cycle < first + delay) begin
      sweep_continue(kind, number, cycle - first);
      @(posedge clk);
      #(phase);
    end else begin
      // the first fill transfer is seen only at the drive point after its edge, so an earlier phase waits for it
      #((phase > clk_drive) ? phase - clk_drive : 0.0);
    end
    rst_n = 0;
    reset_fall_cycle = cycle;
    reset_rise_cycle = 1 << 30;
    ready_mode = 0;
    clk_step(2);

    // Offered across the release: a one-word leaf, with or without a ray before it, then a leaf whose last
    // word comes late. The one-word leaf keeps fill_last high at the port for the whole reset.
    traffic.forget_rays();
    base = 2000000 + 1000 * number;
    with_ray = number % 2;
    shift = with_ray ? 0.5 : 1.0;
    slots = '{number % 8, (number + 3) % 8, (number + 6) % 8};
    if (with_ray) sweep_ray(slots[0], shift);
    first = first_fill_edge.size();
    traffic.add(traffic.cover_triangle(3.5, base + 500), with_ray);
    traffic.push_leaf();
    traffic.add(traffic.hit_triangle(slots[0], 2.0, 0.5, 0.0, base + 501), with_ray);
    traffic.add(traffic.cover_triangle(5.0, base + 502), with_ray);
    traffic.space(1, 22);
    traffic.push_leaf();
    clk_step(low - 2);
    rst_n = 1;
    reset_rise_cycle = cycle;
    release_cycle = cycle;

    wait_leaf_within(first + 1, 40, "the first two leaves after the reset");
    if (first_fill_edge.size() <= first + 1) return;
    if (first_fill_edge[first] != release_cycle + 4)
      fail($sformatf("first fill transfer after the release at edge %0d, due at edge 4", first_fill_edge[first] - release_cycle));
    if (with_ray && last_ray_edge != release_cycle + 4)
      fail($sformatf("ray offered across the release taken at edge %0d, due at edge 4 with the first fill transfer",
                     last_ray_edge - release_cycle));
    if (!with_ray && last_ray_edge > release_cycle) fail("test construction: a ray was taken after the release before the first leaf");

    // rays behind the second leaf, the second one 8 cycles after the first while only that one waits
    ray_edges.delete();
    if (with_ray) ray_edges.push_back(last_ray_edge);
    for (int k = with_ray; k < 3; k++) sweep_ray(slots[k], shift);
    start = cycle;
    while ((ray_edges.size() < 2 || (rays_behind_leaf < 2 && building != null)) && cycle - start < 100) begin
      clk_step();
      if (ray_edges.size() + traffic.ray_queue.size() < 3) ray_edges.push_back(last_ray_edge);
    end
    if (ray_edges.size() < 2) begin
      fail($sformatf("%0d rays taken in the 100 cycles after the second leaf began, ray_ready %b", ray_edges.size(), ray_ready));
      return;
    end
    if (ray_edges[1] != ray_edges[0] + 8)
      fail($sformatf("the second ray after the reset was taken %0d cycles after the first, due after 8 with one ray waiting",
                     ray_edges[1] - ray_edges[0]));
    behind = rays_behind_leaf;

    // a one-word leaf begun behind the waiting rays, which may not start before they are loaded
    traffic.add(traffic.hit_triangle(slots[1], 2.5, 0.5, 0.7, base + 600), 1);
    traffic.push_leaf();
    wait_rays_within(300, "the third ray after the reset");
    if (traffic.ray_queue.size() != 0) return;
    traffic.add(traffic.cover_triangle(2.0 + 0.25 * (number % 4), base + 700), 3);
    traffic.add(traffic.hit_triangle(slots[1], 1.5, 0.5, 0.4, base + 701), 1);
    traffic.add(traffic.miss_triangle(number + 6, base + 702), 0);
    traffic.push_leaf();
    wait_done(3000);
    if (behind < 2)
      fail($sformatf("test construction: %0d rays taken while the second leaf after the reset was filled, where two were to wait",
                     behind));
  endtask

  // Every set-up is run once without reset for the life of its leaf, then once for each cycle of that
  // life with rst_n falling in it. The first failing round ends the test.
  task automatic test_reset_sweep();
    int failed;
    int number;
    int rounds;
    failed = fail_count;
    number = 0;
    rounds = 0;
    for (int k = 0; k < 3; k++) sweep_ray(3 * k, 1.0);
    wait_rays();
    for (int kind = 0; kind < SWEEP_KINDS && fail_count == failed; kind++) begin
      int life;
      int unused;
      sweep_round(kind, -1, number, life);
      number++;
      for (int delay = 0; delay <= life && fail_count == failed; delay++) begin
        test_start = cycle;
        sweep_round(kind, delay, number, unused);
        if (fail_count != failed)
          $display("reset_sweep: failed after rst_n fell in cycle %0d of the leaf in the %s set-up, low for %0d cycles", delay,
                   sweep_names[kind], 2 + number % 5);
        number++;
        rounds++;
      end
    end
    $display("reset_sweep: %0d resets", rounds);
    if (fail_count == failed) check_counters();
  endtask

  // reset crossing set-ups
  localparam int CROSS_WRITE = 0;
  localparam int CROSS_COUNT = 1;
  localparam int CROSS_CUT = 2;
  localparam int CROSS_NESTED = 3;
  localparam int CROSS_KINDS = 4;

  string cross_names [CROSS_KINDS] = '{"settings writes", "counter reads", "counter read cut by rst_n", "rst_n held across hresetn"};

  // rst_n is low while the set-up or the swept reset holds it
  bit reset_by_setup = 0;
  bit reset_by_sweep = 0;
  int setup_resets = 0;
  realtime compute_fall_time = 0.0;
  realtime compute_rise_time = 0.0;
  longint unsigned fall_tests = 0;
  longint unsigned fall_ambiguous = 0;

  // hresetn in this round, which ends the set-up's own transfers
  bit fabric_fell = 0;
  bit setup_live = 0;
  bit fabric_cut_read = 0;
  bit sweep_fell = 0;
  int fabric_version = 0;
  longint unsigned fabric_tests = 0;
  longint unsigned fabric_ambiguous = 0;

  // settings changes and STATUS reads of a round, in clk cycles
  int change_cycle [$];
  int status_cycle [$];
  bit status_busy [$];

  // leaf D held by CONTROL.ENABLE, and the cycle of the write that sets it again
  int held_leaf = -1;
  int enable_cycle = 0;
  int tmin_cycle = 0;

  // hclk cycle of the nested set-up in which rst_n falls, early or late in the cycle
  localparam int NESTED_FALL = 5;
  bit nested_late = 0;

  // counter reads: bounds in force, COUNT_ZEROED due (-1 unknown) and an open pair
  bit cut_bound_due = 0;
  bit fabric_bound_due = 0;
  int zeroed_due = 0;
  bit pair_open = 0;
  bit pair_zeroed = 0;
  longint unsigned pair_low = 0;
  longint unsigned pair_high = 0;
  int edge_waits = 0;

  task automatic hold_compute_reset(bit sweep, bit low);
    bit was_low;
    was_low = reset_by_setup || reset_by_sweep;
    if (sweep) reset_by_sweep = low;
    else reset_by_setup = low;
    if (!sweep && low) setup_resets++;
    if (!was_low && low) begin
      rst_n = 0;
      compute_fall_time = $realtime;
      count_ceiling(fall_tests, fall_ambiguous);
      fabric_tests = 0;
      fabric_ambiguous = 0;
      held_leaf = -1;
      reset_fall_cycle = cycle;
      reset_rise_cycle = 1 << 30;
    end else if (was_low && !reset_by_setup && !reset_by_sweep) begin
      rst_n = 1;
      compute_rise_time = $realtime;
      reset_rise_cycle = cycle;
    end
  endtask

  function automatic bit compute_low_for(realtime span);
    return rst_n === 1'b0 && $realtime - compute_fall_time >= span;
  endfunction

  function automatic bit compute_high_for(realtime span);
    return rst_n === 1'b1 && $realtime - compute_rise_time >= span && $realtime - compute_fall_time >= span;
  endfunction

  function automatic int count_bound(bit cut, bit fabric);
    int sync4;
    int sync6;
    int bound;
    sync4 = int'($floor(4.0 * clk_period / hclk_period));
    sync6 = int'($ceil(6.0 * clk_period / hclk_period));
    bound = 6 + sync4;
    if (cut && bound < 4 + sync4 + ((sync6 > 2) ? sync6 : 2)) bound = 4 + sync4 + ((sync6 > 2) ? sync6 : 2);
    if (fabric && bound < 6 + sync4 + ((sync6 > 1) ? sync6 : 1)) bound = 6 + sync4 + ((sync6 > 1) ? sync6 : 1);
    return bound;
  endfunction

  // the most that a snapshot can hold: the model's count with every open leaf at all tiles enabled
  function automatic void count_ceiling(output longint unsigned tests, output longint unsigned ambiguous);
    longint unsigned open_tests;
    tests = model_tests;
    ambiguous = model_ambiguous;
    foreach (pending[k]) pending[k].count(RESET_SETTINGS, tests, ambiguous);
    open_tests = 0;
    if (building != null)
      for (int s = 0; s < 8; s++)
        if (building.loaded[s] && !building.rays[s].void_ray) open_tests += building.size;
    tests += open_tests;
    ambiguous += open_tests;
  endfunction

  function automatic bit leaf_waiting(int index);
    foreach (pending[k])
      if (pending[k].index == index) return 1;
    return building != null && building.index == index;
  endfunction

  // the read data of STATUS is sampled about two clk cycles before the transfer returns
  task automatic cross_status(output logic [31:0] data, output bit done);
    int waits;
    ahb_read(STATUS, data, waits);
    done = !ahb_aborted;
    if (!done) return;
    status_cycle.push_back(cycle);
    status_busy.push_back(data[0]);
  endtask

  task automatic cross_settle(bit in_setup = 0);
    logic [31:0] status;
    bit done;
    for (int k = 0; k < 400; k++) begin
      if (in_setup && !setup_live) return;
      cross_status(status, done);
      if (!done) return;
      if (!status[0]) begin
        version_floor = versions.size() - 1;
        return;
      end
    end
    fail("STATUS.SETTINGS_BUSY never cleared");
  endtask

  // a change takes effect at its data edge, at most two cycles before the transfer returns
  task automatic cross_write(logic [7:0] address, logic [31:0] data);
    ahb_write(address, data);
    if (ahb_aborted) return;
    change_cycle.push_back(cycle - 2);
  endtask

  // CONTROL and TMIN on consecutive cycles, so that both go in one copy
  task automatic cross_write_control_tmin(logic [31:0] control, logic [31:0] tmin);
    ahb_requests.push_back('{write: 1'b1, address: CONTROL, data: control, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_requests.push_back('{write: 1'b1, address: TMIN, data: tmin, size: 3'd2, other: 1'b0, stall: 4'd0});
    written.enable = control[0];
    new_version(written);
    ahb_write_version[ahb_requests.size() - 2] = versions.size() - 1;
    written.tmin = tmin;
    new_version(written);
    ahb_write_version[ahb_requests.size() - 1] = versions.size() - 1;
    ahb_run();
    if (ahb_aborted) return;
    if (ahb_waits[0] != 0 || ahb_waits[1] != 0) fail("a write to CONTROL or TMIN took wait states");
    change_cycle.push_back(cycle - 4);
  endtask

  // A counter read lies between the model's count when it began, or when hresetn fell in the round, and the
  // ceiling at its end. While rst_n has been low for three hclk cycles it returns zero at once, and near a
  // compute reset edge either outcome is allowed. AMBIG_COUNT after TEST_COUNT keeps that snapshot's bounds.
  task automatic cross_count(logic [7:0] address, output logic [31:0] data, output int waits);
    longint unsigned low;
    longint unsigned high;
    longint unsigned low_ambiguous;
    longint unsigned high_ambiguous;
    realtime begun;
    bit in_reset;
    bit clear;
    bit reused;
    int bound;
    begun = $realtime;
    in_reset = compute_low_for(3.0 * hclk_period);
    reused = address == AMBIG_COUNT && pair_open;
    low = fabric_fell ? fabric_tests : model_tests;
    low_ambiguous = fabric_fell ? fabric_ambiguous : model_ambiguous;
    ahb_requests.push_back('{write: 1'b0, address: address, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_run();
    data = ahb_read_data[0];
    waits = ahb_waits[0];
    if (ahb_aborted) return;
    in_reset = in_reset && compute_low_for(0.0);
    clear = compute_high_for($realtime - begun + 3.0 * hclk_period);
    count_ceiling(high, high_ambiguous);
    bound = count_bound(cut_bound_due, fabric_bound_due);

    // a snapshot from before a compute reset that the read overlapped
    if (compute_fall_time > begun - 3.0 * hclk_period) begin
      low = 0;
      low_ambiguous = 0;
      if (high < fall_tests) high = fall_tests;
      if (high_ambiguous < fall_ambiguous) high_ambiguous = fall_ambiguous;
    end
    if (address == AMBIG_COUNT) begin
      low = reused ? pair_low : low_ambiguous;
      high = reused ? pair_high : high_ambiguous;
    end

    if (in_reset || (reused && pair_zeroed)) begin
      if (data !== 32'h0 || waits != 0)
        fail($sformatf("counter read %02x during the compute reset gave %08x after %0d wait states, where zero is due at once", address,
                       data, waits));
    end else if (reused) begin
      if (waits != 0) fail($sformatf("AMBIG_COUNT read after TEST_COUNT took %0d wait states, where it reuses the snapshot", waits));
    end else if (clear && waits > bound)
      fail($sformatf("counter read %02x took %0d wait states, bound %0d", address, waits, bound));
    else if (!clear && waits > edge_waits) edge_waits = waits;
    if (!in_reset && data !== 32'h0 && (data < low || data > high))
      fail($sformatf("counter read %02x gave %0d, where the model allows %0d to %0d", address, data, low, high));
    if (clear && !(reused && pair_zeroed) && data === 32'h0 && low != 0)
      fail($sformatf("counter read %02x gave zero with rst_n high, where the model counts at least %0d", address, low));

    // state after a read that takes its own snapshot
    if (!reused) begin
      if (clear || data !== 32'h0) begin
        zeroed_due = 0;
        if (!fabric_cut_read || waits > 6 + int'($floor(4.0 * clk_period / hclk_period))) fabric_bound_due = 0;
      end else zeroed_due = in_reset ? 1 : -1;
      cut_bound_due = !clear;
      pair_zeroed = data === 32'h0 && !clear;
      pair_low = low_ambiguous;
      pair_high = high_ambiguous;
    end
    pair_open = address == TEST_COUNT;
  endtask

  task automatic check_status(logic [31:0] data, string when);
    if (compute_high_for(4.0 * hclk_period) && data[1] !== 1'b0)
      fail($sformatf("STATUS %08x %s, with rst_n high for four hclk cycles", data, when));
    if (compute_low_for(4.0 * hclk_period) && data[1] !== 1'b1)
      fail($sformatf("STATUS %08x %s, with rst_n low for four hclk cycles", data, when));
    if (zeroed_due >= 0 && data[2] !== 1'(zeroed_due))
      fail($sformatf("STATUS %08x %s, where COUNT_ZEROED is due %0d", data, when, zeroed_due));
  endtask

  task automatic expect_settings(settings_t value, string when);
    ahb_requests.push_back('{write: 1'b0, address: CONTROL, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_requests.push_back('{write: 1'b0, address: TILE_ENABLE, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_requests.push_back('{write: 1'b0, address: TMIN, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    ahb_run();
    if (ahb_read_data[0] !== 32'(value.enable) || ahb_read_data[1] !== 32'(value.tiles) || ahb_read_data[2] !== value.tmin)
      fail($sformatf("%s: CONTROL %08x TILE_ENABLE %08x TMIN %08x, where %08x %08x %08x are due", when, ahb_read_data[0], ahb_read_data[1],
                     ahb_read_data[2], 32'(value.enable), 32'(value.tiles), value.tmin));
  endtask

  // Leaf index of size words is in flight from R - size to F + 2 size, with F its first fill edge and R its
  // first result edge, because it streams after its last transfer and takes at least size cycles. A change
  // made in that span cannot be applied before it ends, so STATUS.SETTINGS_BUSY must read 1 until then.
  function automatic void check_busy_in_flight(int index, int size, string what);
    int low;
    int high;
    if (!result_edge_of.exists(index) || first_fill_edge.size() <= index) return;
    low = result_edge_of[index] - size;
    high = first_fill_edge[index] + 2 * size;
    foreach (status_cycle[r])
      if (!status_busy[r] && status_cycle[r] <= high)
        foreach (change_cycle[c])
          if (change_cycle[c] >= low && change_cycle[c] < status_cycle[r] - 2) begin
            fail($sformatf("%s: STATUS.SETTINGS_BUSY clear at cycle %0d after a change at cycle %0d, with leaf %0d in flight from %0d to %0d",
                           what, status_cycle[r], change_cycle[c], index, low, high));
            return;
          end
  endfunction

  // An edge passing close to four of the rays, then depth triangles whose hits lie in the first 64. The
  // words are built once for each of six variants and size, since building a triangle costs more than
  // simulating it.
  logic [511:0] cross_words [int][$];

  function automatic void cross_leaf(int number, int size);
    int key;
    key = 1000 * (number % 6) + size;
    if (!cross_words.exists(key)) begin
      for (int k = 0; k < 4; k++)
        cross_words[key].push_back(traffic.edge_triangle((number + 2 * k) % 8, 3.0 + k, (k % 2) ? 2.0e-5 : -2.0e-5,
                                                         1000 * (number % 6 + 1) + 900 + k));
      traffic.depth_leaf(number % 6, size - 4);
      foreach (traffic.words[k]) cross_words[key].push_back(traffic.words[k]);
      traffic.words.delete();
      traffic.expected.delete();
      traffic.gaps.delete();
    end
    foreach (cross_words[key][k]) traffic.add(cross_words[key][k]);
    traffic.push_leaf();
  endfunction

  function automatic void cross_ray(int slot);
    traffic.place_ray(slot, point(-3.0 + 2.0 * (slot % 4), -1.0 + 2.0 * (slot / 4), -8.0),
                      point(0.02 * (slot % 4) - 0.03, 0.015 * (slot / 4) - 0.0075, 1.0), to_fp32(100.0));
  endfunction

  // rays in slots 0, 3, 5 and 6, or in slot 0 alone, loaded again only where a compute reset has emptied them
  task automatic cross_rays(bit one = 0);
    int slots [4];
    slots = '{0, 3, 5, 6};
    foreach (slots[k])
      if (!traffic.scene_loaded[slots[k]] && (k == 0 || !one)) cross_ray(slots[k]);
    while (traffic.ray_queue.size() != 0) clk_step();
  endtask

  // While D and E wait in both banks, F has its first word in the input buffer and takes its second only
  // when D starts.
  function automatic void check_held(int held);
    if (held_leaf >= 0 && words_taken(held + 2) > 1) begin
      fail($sformatf("leaf %0d took its second word with CONTROL.ENABLE clear and leaves %0d and %0d in the banks", held + 2, held,
                     held + 1));
      held_leaf = -1;
    end
  endfunction

  // The set-ups from T0, each transfer only while hresetn has not fallen in the round. The writes change TMIN
  // and clear CONTROL.ENABLE while leaf A streams, then change TILE_ENABLE behind that copy. Leaves D and E
  // wait behind A until ENABLE is set again.
  task automatic cross_setup(int kind, int number, int start, int held, bit reference);
    logic [31:0] data;
    logic [31:0] status;
    int waits;
    bit done;
    case (kind)
      CROSS_WRITE: begin
        if (setup_live) cross_write_control_tmin(32'h0, to_fp32((number % 2) ? 4.0 : 1.0));
        if (change_cycle.size() != 0) tmin_cycle = change_cycle[change_cycle.size() - 1];
        if (setup_live) hclk_step(4);
        if (setup_live) cross_write(TILE_ENABLE, (number % 2) ? 32'h5A : 32'hA5);
        cross_settle(1);
        if (!setup_live) return;
        if (reset_fall_cycle < start && rst_n === 1'b1 && leaf_waiting(held)) begin
          held_leaf = held;
          limit_leaf(held, versions.size() - 1, versions.size() - 1);
          if (reference && words_taken(held + 2) != 1)
            fail($sformatf("test construction: leaf %0d has %0d words in, where one waits behind the held leaves", held + 2,
                           words_taken(held + 2)));
        end
        repeat (4) begin
          check_held(held);
          clk_step();
        end
        if (!setup_live) return;
        check_held(held);
        cross_write(CONTROL, 32'h1);
        if (!ahb_aborted) enable_cycle = cycle;
        cross_settle(1);
      end
      CROSS_COUNT: begin
        if (setup_live) cross_count(TEST_COUNT, data, waits);
        if (setup_live) hclk_step(3);
        if (setup_live) cross_count(AMBIG_COUNT, data, waits);
        if (setup_live) hclk_step();
        if (setup_live) cross_count(AMBIG_COUNT, data, waits);
      end
      // Released with hresetn high, rst_n takes the settings written while it was low, the TMIN write
      // after hresetn included, and with hresetn low the reset values. A ray and a leaf of one triangle that
      // it hits near t 2 are offered across the release, so that the leaf starts as early as it can.
      CROSS_NESTED: begin
        hclk_step(NESTED_FALL);
        if (nested_late) #(hclk_period - HCLK_DRIVE - 0.2);
        hold_compute_reset(0, 1);
        clk_step(2);
        traffic.forget_rays();
        cross_ray(0);
        traffic.add(traffic.hit_triangle(0, 2.0, 0.5, 0.3, 4000000 + number), 1);
        traffic.push_leaf();
        while (cycle < reset_fall_cycle + 32) clk_step();
        hold_compute_reset(0, 0);
      end
      default: begin
        fork
          cross_count(TEST_COUNT, data, waits);
          begin
            hclk_step(3);
            if (setup_live) begin
              hold_compute_reset(0, 1);
              clk_step(2);
              traffic.forget_rays();
            end
          end
        join
        if (setup_live && !ahb_aborted && !sweep_fell && data !== 32'h0)
          fail($sformatf("TEST_COUNT read cut by rst_n gave %08x", data));
        if (reference && waits < 3)
          fail($sformatf("test construction: the TEST_COUNT read had waited %0d cycles when rst_n cut it, where 3 were meant", waits));
        if (setup_live) begin
          cross_status(status, done);
          if (done) check_status(status, "after the cut counter read");
        end
        if (setup_live) cross_count(TEST_COUNT, data, waits);
        if (setup_live) cross_count(AMBIG_COUNT, data, waits);
        if (reset_by_setup) begin
          while (cycle < reset_fall_cycle + 24) clk_step();
          hold_compute_reset(0, 0);
        end
        if (!setup_live) return;
        cross_rays();
        cross_leaf(number + 50, 8);
        while (!compute_high_for(3.0 * hclk_period)) clk_step();
        if (setup_live) cross_count(TEST_COUNT, data, waits);
        if (setup_live) begin
          cross_status(status, done);
          if (done) check_status(status, "after the read that followed the cut one");
        end
      end
    endcase
  endtask

  // the first transfer after hresetn, taken in its first cycle: a write, a settings read or a counter read
  task automatic fabric_first_transfer(int kind, int number, int release_hcycle);
    logic [7:0] address;
    logic [31:0] data;
    bit write;
    int waits;
    write = 0;
    address = CONTROL;
    if (kind == CROSS_COUNT) address = (number % 2) ? AMBIG_COUNT : TEST_COUNT;
    else if (kind == CROSS_CUT) address = (number % 2) ? STATUS : TILE_ENABLE;
    else if (kind == CROSS_NESTED) write = 1;
    else if (number % 3 == 0) write = 1;
    else if (number % 3 == 1) address = TEST_COUNT;
    pair_open = 0;
    fabric_bound_due = 1;
    zeroed_due = 0;
    ahb_aligned = 1;
    if (write) begin
      cross_write(TMIN, to_fp32((kind == CROSS_NESTED) ? 4.0 : 2.5));
      address = TMIN;
    end else if (address == TEST_COUNT || address == AMBIG_COUNT)
      cross_count(address, data, waits);
    else begin
      ahb_requests.push_back('{write: 1'b0, address: address, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
      ahb_run();
      data = ahb_read_data[0];
      if (address == CONTROL && data !== 32'h1) fail($sformatf("CONTROL reads %08x in the first cycle after hresetn", data));
      if (address == TILE_ENABLE && data !== 32'hFF) fail($sformatf("TILE_ENABLE reads %08x in the first cycle after hresetn", data));
      if (address == STATUS) begin
        status_cycle.push_back(cycle);
        status_busy.push_back(data[0]);
        if (data[0] !== 1'b1 || data[2] !== 1'b0)
          fail($sformatf("STATUS %08x in the first cycle after hresetn, where SETTINGS_BUSY 1 and COUNT_ZEROED 0 are due", data));
      end
    end
    if (ahb_taken[0] != release_hcycle)
      fail($sformatf("first transfer after hresetn rose, to %02x, taken %0d hclk cycles late", address, ahb_taken[0] - release_hcycle));
  endtask

  // hresetn falls in hclk cycle delay of the set-up, at a phase that moves with number, and is low at 2 to 6
  // edges. The first transfer after it rises is driven at once.
  task automatic fabric_pulse(int kind, int delay, int number);
    real phase;
    int low;
    int release_hcycle;
    phase = HCLK_DRIVE + 0.15 + (hclk_period - HCLK_DRIVE - 0.3) * ((number * 3) % 7) / 6.0;
    low = 2 + number % 5;
    if (delay == 0) #(phase - HCLK_DRIVE);
    else begin
      repeat (delay) @(posedge hclk);
      #(phase);
    end
    fabric_fell = 1;
    setup_live = 0;
    fabric_cut_read = ahb_batches != ahb_batches_done && ahb_requests.size() == 1 && !ahb_requests[0].write
                      && (ahb_requests[0].address == TEST_COUNT || ahb_requests[0].address == AMBIG_COUNT);
    fabric_tests = (rst_n !== 1'b1 || cycle < reset_fall_cycle + 3) ? 0 : model_tests;
    fabric_ambiguous = (rst_n !== 1'b1 || cycle < reset_fall_cycle + 3) ? 0 : model_ambiguous;
    hresetn = 0;
    fabric_reset_values();
    fabric_version = versions.size() - 1;
    change_cycle.push_back(cycle);

    // a leaf that CONTROL.ENABLE holds starts with the reset values
    if (held_leaf >= 0 && enable_cycle == 0) begin
      limit_leaf(held_leaf, fabric_version, fabric_version);
      held_leaf = -1;
    end
    repeat (low) @(posedge hclk);
    #(HCLK_DRIVE);
    if (ahb_batches != ahb_batches_done) fail("test construction: an AHB-Lite transfer still runs at the release of hresetn");
    hresetn = 1;
    release_hcycle = hcycle;
    fabric_first_transfer(kind, number, release_hcycle);
  endtask

  // rst_n falls in clk cycle delay of the set-up at a phase that moves with number and is low for 2 to 6
  // cycles. A leaf, with a ray on odd rounds, is offered across the release and is due on its fourth edge.
  task automatic compute_pulse(int delay, int number);
    real phase;
    int low;
    int first;
    int rise;
    int resets;
    bit with_ray;
    int unsigned base;
    phase = clk_period * (0.05 + 0.9 * ((number * 3) % 8) / 7.0);
    low = 2 + number % 5;
    repeat (delay + 1) @(posedge clk);
    #(phase);
    sweep_fell = 1;
    resets = setup_resets;
    hold_compute_reset(1, 1);
    clk_step(2);
    traffic.forget_rays();
    with_ray = number % 2;
    base = 3000000 + 1000 * number;
    if (with_ray) cross_ray(3);
    first = first_fill_edge.size();
    traffic.add(traffic.cover_triangle(3.5, base), with_ray);
    traffic.add(traffic.miss_triangle(number, base + 1), 0);
    traffic.push_leaf();
    clk_step(low - 2);
    hold_compute_reset(1, 0);
    while (rst_n !== 1'b1) clk_step();

    // unless the set-up's own reset, which drops the offered traffic, fell in the meantime
    rise = reset_rise_cycle;
    while ((first_fill_edge.size() <= first || (with_ray && last_ray_edge <= rise)) && cycle < rise + 40 && rst_n === 1'b1) clk_step();
    if (setup_resets != resets) return;
    if (first_fill_edge.size() <= first) fail("the leaf offered across the release of rst_n was not taken within 40 cycles");
    else if (first_fill_edge[first] != rise + 4)
      fail($sformatf("first fill transfer after rst_n rose at edge %0d, due at edge 4", first_fill_edge[first] - rise));
    if (with_ray && last_ray_edge != rise + 4)
      fail($sformatf("ray offered across the release of rst_n taken at edge %0d, due at edge 4", last_ray_edge - rise));
  endtask

  // One set-up from an idle block. A negative delay runs it without reset and gives its life in clk and hclk
  // cycles. Otherwise hresetn (fabric) or rst_n falls at that delay from T0.
  task automatic crossing_round(int kind, bit fabric, int delay, int number, bit turn, output int life, output int hlife);
    int start;
    int hstart;
    int first;
    int held;
    logic [31:0] status;
    bit done;
    longint unsigned tests;
    longint unsigned ambiguous;
    life = 0;
    hlife = 0;
    wait_done(3000);
    fabric_fell = 0;
    setup_live = 1;
    fabric_cut_read = 0;
    sweep_fell = 0;
    change_cycle.delete();
    status_cycle.delete();
    status_busy.delete();
    held_leaf = -1;
    enable_cycle = 0;

    // an unchanged TMIN on odd rounds, or on even ones when turned, so that the copy toggles meet the
    // resets at both parities
    if (number % 2 != turn) begin
      cross_write(TMIN, written.tmin);
      cross_settle();
    end
    cross_rays(kind == CROSS_NESTED);

    // leaf A of 80 triangles with D, E and F behind it, or two leaves of 32 for the counter reads
    first = first_fill_edge.size();
    held = first + 1;
    if (kind == CROSS_WRITE) begin
      cross_leaf(number, 80);
      cross_leaf(number + 1, 8);

      // E and F cross slots 0 and 3, so that their results tell the tile enables apart
      traffic.add(traffic.row_triangle(0, 2.0, 5000000 + 10 * number));
      traffic.push_leaf();
      traffic.add(traffic.row_triangle(0, 3.0, 5000000 + 10 * number + 1));
      traffic.add(traffic.miss_triangle(number, 5000000 + 10 * number + 2), 0);
      traffic.push_leaf();
      wait_leaf_closed(first);
      clk_step(40);
    end else begin
      for (int k = 0; k < ((kind == CROSS_NESTED) ? 1 : 2); k++) cross_leaf(number + k, (kind == CROSS_NESTED) ? 8 : 32);
      wait_leaf_closed(first);
      clk_step(4);
    end
    if (kind == CROSS_COUNT && delay < 0) begin
      count_ceiling(tests, ambiguous);
      if (tests == model_tests) fail("test construction: no leaf is open at the counter reads");
    end

    hclk_step();
    start = cycle;
    hstart = hcycle;
    fork
      cross_setup(kind, number, start, held, delay < 0);
      if (delay >= 0) begin
        if (fabric) fabric_pulse(kind, delay, number);
        else compute_pulse(delay, number);
      end
    join
    if (delay < 0) begin
      life = cycle - start;
      hlife = hcycle - hstart;
    end

    // after hresetn: STATUS, the reset values and their copy
    if (fabric_fell) begin
      cross_status(status, done);
      check_status(status, "after hresetn");
      expect_settings(written, "after hresetn");
      cross_settle();
    end

    // after rst_n: the settings last written and STATUS
    if (!fabric && delay >= 0) begin
      expect_settings(written, "after rst_n");
      while (!compute_high_for(4.0 * hclk_period)) clk_step();
      cross_status(status, done);
      check_status(status, "after rst_n");
    end

    wait_done(3000);
    if (kind == CROSS_WRITE) check_busy_in_flight(first, 80, cross_names[kind]);
    if (kind == CROSS_WRITE && delay < 0) begin
      if (!result_edge_of.exists(first) || tmin_cycle < result_edge_of[first] - 80 || tmin_cycle > first_fill_edge[first] + 160)
        fail($sformatf("test construction: the TMIN write at cycle %0d came outside the flight of leaf A", tmin_cycle));
      $display("reset_crossing: leaf A in flight from cycle %0d to %0d, TMIN written at %0d", result_edge_of[first] - 80,
               first_fill_edge[first] + 160, tmin_cycle);
      if (held_leaf < 0) fail("test construction: leaf D was not held by CONTROL.ENABLE");
    end
    // counters at rest
    begin
      logic [31:0] data;
      int waits;
      cross_count(TEST_COUNT, data, waits);
      cross_count(AMBIG_COUNT, data, waits);
    end
    cut_bound_due = 0;
    fabric_bound_due = 0;
    pair_open = 0;
    zeroed_due = 0;
  endtask

  // counts past 2^16 before the compute resets, so that a reset must clear the high halves
  task automatic cross_counts_up();
    int leaves;
    if (model_tests >= 32'h10000) return;
    traffic.load_scene();
    while (traffic.ray_queue.size() != 0) clk_step();
    traffic.stream_candidates.delete();
    traffic.stream_ends.delete();
    leaves = (32'h10000 - model_tests) / 2048 + 1;
    for (int leaf = 0; leaf < leaves; leaf++) begin
      traffic.long_leaf(leaf, 256);
      traffic.push_leaf();
    end
    traffic.check_window_rule();
    wait_done(30000);
    check_counters();
    if (model_tests < 32'h10000) fail($sformatf("test construction: %0d tests do not reach the upper half of TEST_COUNT", model_tests));
  endtask

  // Every set-up is run once without reset for its life, then with hresetn falling in every hclk cycle and
  // with rst_n falling in every clk cycle of it. The first failing round ends the test.
  //
  // The nested set-up sweeps hresetn alone, four times. A synchronizer that kept its value through rst_n
  // would show only when a clk edge next to the fall of rst_n samples hresetn low while the copy request
  // is still 1. So rst_n falls early in its hclk cycle in two passes and late in the other two, and each pass
  // starts at a round whose hresetn falls early in that same cycle. Each pair of passes follows a round
  // with hresetn, which leaves the request at one value, and the second pass turns the extra copies over.
  task automatic test_reset_crossing();
    int failed;
    int number;
    int rounds;
    failed = fail_count;
    number = 0;
    rounds = 0;
    cross_counts_up();

    // the rays of the set-ups, and void rays in the other slots, whatever an earlier test left
    for (int s = 0; s < 8; s++)
      if (s == 0 || s == 3 || s == 5 || s == 6) cross_ray(s);
      else traffic.queue_ray(s, '0, '0, INFINITY);
    while (traffic.ray_queue.size() != 0) clk_step();

    for (int kind = 0; kind < CROSS_KINDS && fail_count == failed; kind++) begin
      int life;
      int hlife;
      int unused;
      test_start = cycle;
      crossing_round(kind, 0, -1, number, 0, life, hlife);
      $display("reset_crossing: %s, life %0d hclk and %0d clk cycles", cross_names[kind], hlife, life);
      number++;
      for (int fabric = 1; fabric >= 0; fabric--) begin
        int last;
        int passes;
        last = fabric ? hlife : life;
        if (!fabric && kind == CROSS_NESTED) last = -1;
        passes = (fabric && kind == CROSS_NESTED) ? 4 : 1;
        for (int pass = 0; pass < passes && fail_count == failed; pass++) begin
          int first;
          bit turn;
          first = number;
          if (passes > 1)
            while ((first + NESTED_FALL) % 7 != 0) first++;
          nested_late = pass / 2;
          turn = pass % 2;
          if (passes > 1) begin
            test_start = cycle;
            crossing_round(kind, 1, last, first + last, 0, unused, unused);
          end
          for (int delay = 0; delay <= last && fail_count == failed; delay++) begin
            test_start = cycle;
            crossing_round(kind, fabric, delay, first + delay, turn, unused, unused);
            if (fail_count != failed)
              $display("reset_crossing: failed after %s fell in cycle %0d of the %s set-up, low for %0d cycles", fabric ? "hresetn" : "rst_n",
                       delay, cross_names[kind], 2 + (first + delay) % 5);
            rounds++;
          end
          if (pass % 2 == 1 || passes == 1) number = first + last + 1;
        end
      end
    end
    $display("reset_crossing: %0d resets, counter reads near a compute reset edge took up to %0d wait states", rounds, edge_waits);
  endtask

  // A clk reset while one settings copy waits at clk to be applied and a later write waits behind it. Leaves
  // held at the result port keep a leaf in flight, so the copy cannot be applied before the reset. The leaf
  // offered across the release must use the later write, which the AHB registers hold.
  localparam int COPY_KINDS = 4;

  string copy_names [COPY_KINDS] = '{"CONTROL cleared", "TMIN 1e30", "tile 7 enabled", "tile 7 disabled"};

  task automatic copy_round(int kind, int number);
    logic [7:0] staged_address [COPY_KINDS];
    logic [31:0] staged_data [COPY_KINDS];
    logic [7:0] later_address [COPY_KINDS];
    logic [31:0] later_data [COPY_KINDS];
    bit hit_due [COPY_KINDS];
    int low;
    int leaf;
    int results;
    int release_cycle;
    int failed;
    real phase;
    staged_address = '{TILE_ENABLE, TMIN, TILE_ENABLE, TILE_ENABLE};
    staged_data = '{32'hFF, 32'h0, 32'h7F, 32'hFF};
    later_address = '{CONTROL, TMIN, TILE_ENABLE, TILE_ENABLE};
    later_data = '{32'h0, 32'h7149F2CA, 32'hFF, 32'h7F};
    hit_due = '{1, 0, 1, 0};
    low = 2 + number % 5;
    phase = hclk_period * (0.05 + 0.9 * ((number * 5) % 8) / 7.0);
    test_start = cycle;
    failed = fail_count;

    // reset values in force, with one more copy on odd rounds so that the rst_n falls meet both request values
    if (written.enable !== 1'b1) ahb_write(CONTROL, 32'h1);
    if (written.tiles !== 8'hFF) ahb_write(TILE_ENABLE, 32'hFF);
    if (written.tmin !== 32'h0) ahb_write(TMIN, 32'h0);
    settle_settings();
    if (number % 2) begin
      ahb_write(TMIN, 32'h0);
      settle_settings();
    end

    // six leaves that every ray hits, held at the result port
    traffic.load_scene();
    wait_rays();
    ready_mode = 3;
    for (int k = 0; k < 6; k++) begin
      traffic.add(traffic.cover_triangle(2.0 + k, 6000000 + 10 * number + k), 8);
      traffic.push_leaf();
    end
    clk_step(200);

    // one copy staged at clk, and a write behind it that cannot be copied yet
    ahb_write(staged_address[kind], staged_data[kind]);
    hclk_step(10);
    ahb_write(later_address[kind], later_data[kind]);

    // rst_n alone, at a phase of hclk that moves with number, then a ray to slot 7 and a leaf offered across
    // the release
    @(posedge hclk);
    #(phase);
    rst_n = 0;
    reset_fall_cycle = cycle;
    reset_rise_cycle = 1 << 30;
    clk_step(2);
    traffic.forget_rays();
    ready_mode = 0;
    traffic.queue_ray(7, fp_vector(traffic.origin[7]), fp_vector(traffic.dir[7]), INFINITY);
    leaf = first_fill_edge.size();
    results = result_transfers;
    traffic.add(traffic.cover_triangle(3.0, 6100000 + number), 1);
    traffic.push_leaf();
    clk_step(low - 2);
    rst_n = 1;
    reset_rise_cycle = cycle;
    release_cycle = cycle;

    // CONTROL.ENABLE is clear in the register, so the leaf waits until it is set
    if (kind == 0) begin
      clk_step(300);
      hclk_step(12);
      if (result_transfers != results)
        fail($sformatf("%0d results came after rst_n rose at cycle %0d, where CONTROL.ENABLE was cleared before the reset and is still clear",
                       result_transfers - results, release_cycle));
      ahb_write(CONTROL, 32'h1);
    end
    wait_done(3000);
    if (!result_of.exists(8 * leaf + 7)) fail($sformatf("no result for slot 7 of leaf %0d, offered across the release of rst_n", leaf));
    else if (result_of[8 * leaf + 7][64] !== hit_due[kind])
      fail($sformatf("leaf %0d after rst_n rose at cycle %0d: slot 7 hit %0d, where the registers hold %s and hit %0d is due", leaf,
                     release_cycle, result_of[8 * leaf + 7][64], copy_names[kind], hit_due[kind]));
    if (fail_count != failed)
      $display("reset_copy: failed with %s at hclk %0.1f ns, rst_n falling %0.3f ns after an hclk edge in round %0d, low for %0d cycles",
               copy_names[kind], hclk_period, phase, number, low);
  endtask

  // Each kind at hclk 2.5, 10 and 25 ns, with rst_n low for 2 to 6 cycles. At 2.5 ns a copy requested after the
  // release can overtake a stale one before the leaf starts, so that period gets twice the rounds. The first
  // failing round ends its group.
  task automatic test_reset_copy();
    real periods [3];
    int rounds [3];
    int failed;
    int number;
    periods = '{2.5, 10.0, 25.0};
    rounds = '{16, 8, 8};
    failed = fail_count;
    number = 0;
    foreach (periods[p]) begin
      hclk_period = periods[p];
      hclk_step(2);
      for (int kind = 0; kind < COPY_KINDS; kind++) begin
        int group_failed;
        int done;
        group_failed = fail_count;
        done = 0;
        for (int round = 0; round < rounds[p] && fail_count == group_failed; round++) begin
          copy_round(kind, number);
          number++;
          done++;
        end
        $display("reset_copy: %s at hclk %0.1f ns, %0d rounds", copy_names[kind], periods[p], done);
      end
    end
    hclk_period = HCLK_PERIOD;
    hclk_step(2);
    if (fail_count == failed) check_counters();
  endtask

  // STATUS is read in every hclk cycle across a reset of clk alone, with hresetn high and no write in the
  // window. From the first read with COMPUTE_RESET set, SETTINGS_BUSY must read 1 up to a single fall and
  // then stay 0. It must fall within 12 hclk and 16 clk cycles of the rise of rst_n. That bound is the
  // release and settle window (6 clk), the acknowledge of a copy dropped there (3 hclk), the start of the
  // new copy (3 hclk), its request (3 clk), capture and apply in an idle block (4 clk), its acknowledge
  // (3 hclk) and one read, with each synchronizer taken as three edges and the sum rounded up.
  string parity_names [3] = '{"even", "odd", "unknown"};

  task automatic status_round(int parity, int number, int low, output bit failed);
    logic [1:0] reads [$];
    int early_reads;
    int bound;
    int clear_reads;
    int count;
    int fall_hcycle;
    int rise_hcycle;
    int fall_read;
    int rise_read;
    int first_set;
    int first_clear;
    realtime fall_time;
    realtime rise_time;
    real phase;
    string fault;
    string rises;
    string trace;
    early_reads = 4;
    bound = 12 + int'($ceil(16.0 * clk_period / hclk_period));
    clear_reads = int'($ceil(60.0 * clk_period / hclk_period));
    if (clear_reads < 40) clear_reads = 40;
    count = early_reads + low + 2 + bound + clear_reads;
    phase = hclk_period * (0.05 + 0.9 * ((number * 5) % 8) / 7.0);
    test_start = cycle;
    failed = 0;

    // nothing in flight, and one more copy on odd parity
    settle_settings();
    if (parity == 1) begin
      ahb_write(TMIN, written.tmin);
      settle_settings();
    end

    // back-to-back reads, with rst_n low across part of them
    for (int k = 0; k < count; k++)
      ahb_requests.push_back('{write: 1'b0, address: STATUS, data: '0, size: 3'd2, other: 1'b0, stall: 4'd0});
    fork
      ahb_run();
      begin
        repeat (early_reads) @(posedge hclk);
        #(phase);
        rst_n = 0;
        fall_time = $realtime;
        fall_hcycle = hcycle;
        reset_fall_cycle = cycle;
        reset_rise_cycle = 1 << 30;
        traffic.forget_rays();
        repeat (low) @(posedge hclk);
        clk_step();
        rst_n = 1;
        rise_time = $realtime;
        rise_hcycle = hcycle;
        reset_rise_cycle = cycle;
      end
    join

    // a read counts as after an edge of rst_n when its data phase starts after that edge
    fall_read = count;
    rise_read = count;
    trace = "";
    foreach (ahb_read_data[k]) begin
      reads.push_back(ahb_read_data[k][1:0]);
      if (fall_read == count && ahb_taken[k] + 1 > fall_hcycle) begin
        fall_read = k;
        trace = {trace, "|"};
      end
      if (rise_read == count && ahb_taken[k] + 1 > rise_hcycle) begin
        rise_read = k;
        trace = {trace, "|"};
      end
      trace = {trace, $sformatf("%0d", ahb_read_data[k][1:0])};
    end

    // busy from the first COMPUTE_RESET read up to one fall, then clear to the end
    first_set = -1;
    first_clear = -1;
    fault = "";
    rises = "";
    foreach (reads[k]) begin
      if (k < fall_read && reads[k] != 2'b00 && fault == "") fault = $sformatf("STATUS read %0d before the fall of rst_n", reads[k]);
      if (first_set < 0 && reads[k][1]) first_set = k;
      if (first_set >= 0 && first_clear < 0 && !reads[k][0]) first_clear = k;
      if (first_clear >= 0 && reads[k][0] && !reads[k - 1][0]) begin
        if (rises != "") rises = {rises, ", "};
        rises = {rises, $sformatf("%0d", k)};
      end
    end
    if (fault == "" && rises != "")
      fault = $sformatf("SETTINGS_BUSY read 0 first in read %0d and then 1 again from read %s", first_clear, rises);
    if (fault == "") begin
      if (ahb_aborted || reads.size() != count) fault = "test construction: the STATUS reads were cut short";
      else if (first_set < 0) fault = "test construction: COMPUTE_RESET never read 1";
      else if (first_clear < 0) fault = "SETTINGS_BUSY never read 0 after COMPUTE_RESET read 1";
      else if (ahb_taken[first_clear] + 1 - rise_hcycle > bound)
        fault = $sformatf("SETTINGS_BUSY first read 0 %0d hclk cycles after rst_n rose, where the bound is %0d",
                          ahb_taken[first_clear] + 1 - rise_hcycle, bound);
      else if (count - first_clear < clear_reads)
        fault = $sformatf("test construction: %0d reads after SETTINGS_BUSY read 0, where %0d were meant", count - first_clear, clear_reads);
      else if (reads[count - 1] != 2'b00) fault = $sformatf("STATUS read %0d at the end of the window", reads[count - 1]);
    end

    if (fault != "") begin
      failed = 1;
      fail($sformatf("status_copy at hclk %0.1f ns, %s parity, round %0d, rst_n low from %0.3f to %0.3f ns: %s; reads (| at the fall and the rise) %s",
                     hclk_period, parity_names[parity], number, fall_time, rise_time, fault, trace));
    end
  endtask

  // The copy request toggles once for each copy, and every round leaves it at even parity. From odd parity a
  // reset of clk needs one copy. From even parity a reset longer than 6 hclk cycles starts a copy while clk is
  // in reset, which is dropped, and then one more. Even rounds are therefore held low for 7 to 12 hclk cycles,
  // odd rounds write TMIN with its own value first and are held low for 3 to 12, and a first long reset
  // brings the request to even parity from whatever the earlier tests left. The first failing round of a
  // period and parity ends that group.
  task automatic test_status_copy();
    real periods [3];
    int rounds [3];
    int failed;
    int number;
    bit round_failed;
    periods = '{2.5, 10.0, 25.0};
    rounds = '{8, 4, 6};
    failed = fail_count;
    number = 0;
    foreach (periods[p]) begin
      bit group_failed [2];
      int done [2];
      hclk_period = periods[p];
      hclk_step(2);
      if (p == 0) begin
        status_round(2, number, 8, round_failed);
        number++;
      end
      group_failed = '{0, 0};
      done = '{0, 0};
      for (int round = 0; round < 2 * rounds[p]; round++) begin
        int parity;
        int low;
        parity = round % 2;
        if (group_failed[parity]) continue;
        low = parity ? 3 + (number * 5) % 10 : 7 + (number * 3) % 6;
        status_round(parity, number, low, round_failed);
        group_failed[parity] = round_failed;
        done[parity]++;

        // a short leaf against eight rays
        traffic.load_scene();
        wait_rays();
        traffic.add(traffic.cover_triangle(2.0 + number % 4, 7000000 + number), 8);
        traffic.push_leaf();
        wait_done(3000);
        number++;
      end
      for (int parity = 0; parity < 2; parity++)
        $display("status_copy: %s parity at hclk %0.1f ns, %0d rounds, %0d failed", parity_names[parity], periods[p], done[parity],
                 group_failed[parity]);
    end
    hclk_period = HCLK_PERIOD;
    hclk_step(2);
    if (fail_count == failed) check_counters();
  endtask

  // bench settings back to their defaults between chained tests
  task automatic restore_defaults();
    wait_done(30000);
    ready_mode = 0;
    fill_gap_percent = 0;
    fill_pattern = 16'h0001;
    fill_pattern_period = 1;
    fill_noise = 0;
    traffic.scene_tiles = 8'hFF;
    if (written != RESET_SETTINGS) begin
      ahb_write(CONTROL, 32'h1);
      ahb_write(TILE_ENABLE, 32'hFF);
      ahb_write(TMIN, 32'h0);
      settle_settings();
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "mesh": test_mesh();
      "overload": test_overload();
      "settings": test_settings();
      "short_leaves": test_short_leaves();
      "reset_clk": test_reset_clk();
      "reset_hclk": test_reset_hclk();
      "backpressure": test_backpressure();
      "ray_order": test_ray_order();
      "long_leaves": test_long_leaves();
      "random": test_random();
      "ties": test_ties();
      "leaf_gap": test_leaf_gap();
      "fill_gaps": test_fill_gaps();
      "fill_stall": test_fill_stall();
      "fill_stage_last": test_fill_stage_last();
      "replay_refill": test_replay_refill();
      "reset_fill": test_reset_fill();
      "reset_queue": test_reset_queue();
      "reset_sweep": test_reset_sweep();
      "reset_crossing": test_reset_crossing();
      "reset_copy": test_reset_copy();
      "status_copy": test_status_copy();
      "ray_after_begun_leaves": test_ray_after_begun_leaves();
      "zero_numerator": test_zero_numerator();
      "leaf_ends_after_burst": test_leaf_ends_after_burst();
      "fabric_reset_short": test_fabric_reset_short();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // a run may chain tests, as in +test=backpressure,fill_stall
  initial begin
    string names [$];
    int from;
    wait (clk_period > 0.0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    from = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(from, k - 1));
        from = k + 1;
      end
    start_up();
    foreach (names[k]) begin
      if (k != 0) restore_defaults();
      test_start = cycle;
      stall_single = 0;
      stall_long = 0;
      stall_longest = 0;
      run_test(names[k]);
    end
    finish_run();
  end

endmodule
