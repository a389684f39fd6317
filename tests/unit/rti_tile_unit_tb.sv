`timescale 1ns / 1ps

module rti_tile_unit_tb;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         tile_enable;
  logic         ray_load;
  logic [75:0]  ray_in;
  logic         tri_valid;
  logic [227:0] tri_in;
  logic [1:0]   verdict;

  rti_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tile_enable(tile_enable),
    .ray_load(ray_load),
    .ray_in(ray_in),
    .tri_valid(tri_valid),
    .tri_in(tri_in),
    .verdict(verdict)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // random source
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(next_random() % span);
  endfunction

  function automatic bit coin();
    return 1'(next_random() >> 7);
  endfunction

  function automatic logic [75:0] random_bits76();
    return {12'(next_random()), next_random(), next_random()};
  endfunction

  function automatic logic [227:0] random_bits228();
    logic [227:0] bits;
    for (int w = 0; w < 8; w++) begin
      bits[32*w +: 32] = next_random();
    end
    return bits;
  endfunction

  // reference test
  function automatic longint lead(logic [9:0] bits);
    return longint'($signed(bits));
  endfunction

  function automatic int edge_sign(input logic [75:0] ray, input logic [75:0] line,
                                   output longint sum, output longint bound, output longint difference);
    longint first;
    longint second;
    longint magnitude;

    first = 0;
    second = 0;
    for (int a = 0; a < 3; a++) begin
      first = first + lead(ray[10*a +: 10]) * lead(line[30 + 10*a +: 10]);
      second = second + lead(line[10*a +: 10]) * lead(ray[30 + 10*a +: 10]);
    end

    difference = (longint'(ray[67:60]) + longint'(line[75:68])) - (longint'(line[67:60]) + longint'(ray[75:68]));
    magnitude = (difference < 0) ? -difference : difference;
    if (difference >= 0) begin
      sum = first + (second >>> magnitude);
    end else begin
      sum = second + (first >>> magnitude);
    end
    bound = 3072 + (3072 >> magnitude) + 2;

    if (sum >= bound) begin
      return 1;
    end
    if (sum <= -bound) begin
      return -1;
    end
    return 0;
  endfunction

  function automatic logic [1:0] reference_verdict(logic [75:0] ray, logic [227:0] triangle);
    int positives;
    int negatives;
    int sign;
    longint sum;
    longint bound;
    longint difference;

    positives = 0;
    negatives = 0;
    for (int k = 0; k < 3; k++) begin
      sign = edge_sign(ray, triangle[76*k +: 76], sum, bound, difference);
      if (sign > 0) begin
        positives++;
      end
      if (sign < 0) begin
        negatives++;
      end
    end

    if (positives > 0 && negatives > 0) begin
      return 2'b00;
    end
    if (positives == 3 || negatives == 3) begin
      return 2'b01;
    end
    return 2'b10;
  endfunction

  // operand generation
  function automatic logic [9:0] lead_of(int mantissa);
    return 10'(mantissa >>> 6);
  endfunction

  function automatic int random_mantissa(int kind);
    int extremes [12] = '{-32768, 32767, -32767, 0, -1, 63, 64, -64, -65, 32704, -32705, 1};
    int width;

    case (kind)
      0: return pick(-32768, 32767);
      1: begin
        width = pick(0, 15);
        return pick(-(1 << width), (1 << width) - 1);
      end
      default: return extremes[pick(0, 11)];
    endcase
  endfunction

  function automatic logic [59:0] random_leads(int kind);
    logic [59:0] leads;
    for (int a = 0; a < 6; a++) begin
      leads[10*a +: 10] = lead_of(random_mantissa(kind));
    end
    return leads;
  endfunction

  function automatic logic [75:0] make_line(logic [59:0] leads, int exponent_low, int exponent_high);
    return {8'(exponent_high), 8'(exponent_low), leads};
  endfunction

  // edge exponents for a wanted scale difference, 0 when none fits
  function automatic int exponents_for(logic [75:0] ray, int difference, output int edge_exponent, output int moment_exponent);
    int offset;
    int low;
    int high;

    offset = difference - int'(ray[67:60]) + int'(ray[75:68]);
    low = (offset < 0) ? -offset : 0;
    high = (offset > 0) ? 255 - offset : 255;
    if (low > high) begin
      return 0;
    end
    case (pick(0, 3))
      0: edge_exponent = low;
      1: edge_exponent = high;
      default: edge_exponent = pick(low, high);
    endcase
    moment_exponent = edge_exponent + offset;
    return 1;
  endfunction

  int target_differences [24] = '{0, 1, -1, 2, -2, 11, -11, 12, -12, 20, -20, 21, -21, 22, -22,
                                  31, -31, 32, -32, 33, 255, -255, 510, -510};

  // puts the edge sum on or next to the bound. the ray must have leading parts (p, +-1, 0) in both halves
  function automatic logic [75:0] bound_line(logic [75:0] ray);
    longint ray_p;
    longint ray_s;
    longint ray_r;
    longint ray_t;
    longint magnitude;
    longint bound;
    longint target;
    longint other;
    longint need;
    longint x;
    longint y;
    longint free_x;
    longint free_y;
    int difference;
    int edge_exponent;
    int moment_exponent;
    int limit;
    logic [59:0] leads;

    ray_p = lead(ray[9:0]);
    ray_s = lead(ray[19:10]);
    ray_r = lead(ray[39:30]);
    ray_t = lead(ray[49:40]);

    difference = target_differences[pick(0, 23)];
    while (exponents_for(ray, difference, edge_exponent, moment_exponent) == 0) begin
      difference = pick(-40, 40);
    end
    magnitude = longint'(difference);
    if (magnitude < 0) begin
      magnitude = -magnitude;
    end
    bound = 3072 + (3072 >> magnitude) + 2;

    case (pick(0, 7))
      0: target = bound;
      1: target = bound - 1;
      2: target = -bound;
      3: target = -bound + 1;
      4: target = bound + 1;
      5: target = -bound - 1;
      6: target = longint'(pick(-20000, 20000));
      default: target = coin() ? longint'(pick(6000, 200000)) : -longint'(pick(6000, 200000));
    endcase

    for (int attempt = 0; attempt < 40; attempt++) begin
      limit = (attempt < 30) ? (1 << pick(0, 9)) : 0;
      free_x = longint'(pick(-limit, limit > 0 ? limit - 1 : 0));
      free_y = longint'(pick(-limit, limit > 0 ? limit - 1 : 0));
      if (difference >= 0) begin
        other = free_x * ray_r + free_y * ray_t;
        need = target - (other >>> magnitude);
        x = need / ray_p;
        y = (need - x * ray_p) * ray_s;
      end else begin
        other = free_x * ray_p + free_y * ray_s;
        need = target - (other >>> magnitude);
        x = need / ray_r;
        y = (need - x * ray_r) * ray_t;
      end
      if (x >= -512 && x <= 511 && y >= -512 && y <= 511) begin
        break;
      end
    end

    leads = random_leads(pick(0, 1));
    if (difference >= 0) begin
      leads[9:0] = 10'(free_x);
      leads[19:10] = 10'(free_y);
      leads[39:30] = 10'(x);
      leads[49:40] = 10'(y);
    end else begin
      leads[39:30] = 10'(free_x);
      leads[49:40] = 10'(free_y);
      leads[9:0] = 10'(x);
      leads[19:10] = 10'(y);
    end
    return make_line(leads, edge_exponent, moment_exponent);
  endfunction

  function automatic logic [75:0] random_line(logic [75:0] ray, int style);
    int edge_exponent;
    int moment_exponent;
    int difference;
    int corner [4] = '{0, 1, 254, 255};

    case (style)
      0: return make_line(random_leads(pick(0, 1)), pick(0, 255), pick(0, 255));
      1: begin
        difference = target_differences[pick(0, 23)];
        if (exponents_for(ray, difference, edge_exponent, moment_exponent) == 0) begin
          edge_exponent = pick(0, 255);
          moment_exponent = pick(0, 255);
        end
        return make_line(random_leads(pick(0, 2)), edge_exponent, moment_exponent);
      end
      2: return bound_line(ray);
      default: return make_line(random_leads(2), corner[pick(0, 3)], corner[pick(0, 3)]);
    endcase
  endfunction

  function automatic logic [227:0] make_triangle(logic [75:0] ray, int mix);
    logic [227:0] triangle;
    int style;

    for (int k = 0; k < 3; k++) begin
      case (mix)
        0: style = pick(0, 9) < 5 ? 0 : (coin() ? 1 : 3);
        default: style = pick(0, 9) < 7 ? 2 : pick(0, 1);
      endcase
      triangle[76*k +: 76] = random_line(ray, style);
    end
    return triangle;
  endfunction

  function automatic logic [75:0] make_ray(int kind);
    logic [59:0] leads;
    int p;
    int r;

    case (kind)
      0: return make_line(random_leads(0), pick(100, 150), pick(100, 150));
      1: return make_line(random_leads(2), 255, 0);
      2: return make_line(random_leads(0), 0, 255);
      3: return make_line(random_leads(1), 1, 254);
      4: return make_line(random_leads(2), 254, 1);
      5: return make_line({6{lead_of(-32768)}}, 128, 128);
      6: return make_line(random_leads(1), pick(0, 255), pick(0, 255));
      7: return make_line(60'b0, 0, 0);
      default: begin
        p = pick(200, 511);
        r = pick(200, 511);
        leads = random_leads(0);
        leads[9:0] = 10'(coin() ? p : -p);
        leads[19:10] = 10'(coin() ? 1 : -1);
        leads[29:20] = 10'(0);
        leads[39:30] = 10'(coin() ? r : -r);
        leads[49:40] = 10'(coin() ? 1 : -1);
        leads[59:50] = 10'(0);
        return make_line(leads, pick(0, 255), pick(0, 255));
      end
    endcase
  endfunction

  // expected verdicts, three edges behind the pins
  logic [75:0] model_ray;
  logic [75:0] pending_ray;
  int          load_countdown = 0;
  logic [1:0]  expected [4] = '{2'b00, 2'b00, 2'b00, 2'b00};
  logic        checking = 1'b0;

  int errors = 0;
  int tested = 0;
  int disabled_offered = 0;
  int verdict_count [3] = '{0, 0, 0};
  int bound_count [4] = '{0, 0, 0, 0};
  int difference_seen [24];
  int exponent_seen [4] = '{0, 0, 0, 0};
  int extreme_lead_seen [2] = '{0, 0};

  task automatic note_coverage(logic [75:0] ray, logic [227:0] triangle, logic [1:0] outcome);
    longint sum;
    longint bound;
    longint difference;
    int sign;
    logic [75:0] line;

    verdict_count[outcome] = verdict_count[outcome] + 1;
    for (int k = 0; k < 3; k++) begin
      line = triangle[76*k +: 76];
      sign = edge_sign(ray, line, sum, bound, difference);
      if (sum == bound) bound_count[0]++;
      if (sum == bound - 1) bound_count[1]++;
      if (sum == -bound) bound_count[2]++;
      if (sum == -bound + 1) bound_count[3]++;
      for (int n = 0; n < 24; n++) begin
        if (difference == longint'(target_differences[n])) difference_seen[n]++;
      end
      for (int n = 0; n < 4; n++) begin
        if (int'(line[67:60]) == (n < 2 ? n : 252 + n)) exponent_seen[n]++;
        if (int'(line[75:68]) == (n < 2 ? n : 252 + n)) exponent_seen[n]++;
      end
      for (int a = 0; a < 6; a++) begin
        if (lead(line[10*a +: 10]) == -512 || lead(ray[10*a +: 10]) == -512) extreme_lead_seen[0]++;
        if (lead(line[10*a +: 10]) == 511 || lead(ray[10*a +: 10]) == 511) extreme_lead_seen[1]++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        expected[s] = 2'b00;
      end
      load_countdown = 0;
      checking = 1'b1;
    end else begin
      if (load_countdown > 0) begin
        load_countdown--;
        if (load_countdown == 0) begin
          model_ray = pending_ray;
        end
      end
      if (ray_load) begin
        pending_ray = ray_in;
        load_countdown = 2;
      end

      for (int s = 3; s > 0; s--) begin
        expected[s] = expected[s - 1];
      end
      expected[0] = 2'b00;
      if (tri_valid && tile_enable) begin
        expected[0] = reference_verdict(model_ray, tri_in);
        note_coverage(model_ray, tri_in, expected[0]);
        tested++;
      end
      if (tri_valid && !tile_enable) begin
        disabled_offered++;
      end
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      if (verdict !== expected[3]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch at %0t: verdict %b, expected %b", $time, verdict, expected[3]);
        end
      end
      if (scan_out !== 4'b0000) begin
        errors++;
      end
    end
  end

  // stimulus, driven after the falling edge
  task automatic idle(int cycles);
    for (int n = 0; n < cycles; n++) begin
      tri_valid = 1'b0;
      tri_in = random_bits228();
      ray_load = 1'b0;
      ray_in = random_bits76();
      scan_in = 4'(next_random());
      @(negedge clk);
    end
  endtask

  task automatic load_ray(logic [75:0] ray);
    idle(3);
    ray_in = ray;
    ray_load = 1'b1;
    @(negedge clk);
    idle(1);
  endtask

  task automatic set_enable(logic value);
    idle(3);
    tile_enable = value;
    idle(2);
  endtask

  task automatic stream(logic [75:0] ray, int count, int mix);
    for (int n = 0; n < count; n++) begin
      if (pick(0, 15) == 0) begin
        idle(pick(1, 3));
      end
      tri_valid = 1'b1;
      tri_in = make_triangle(ray, mix);
      ray_in = random_bits76();
      @(negedge clk);
    end
  endtask

  task automatic reset_for(int cycles);
    rst_n = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      tri_valid = 1'b1;
      tri_in = random_bits228();
      @(negedge clk);
    end
    rst_n = 1'b1;
    idle(2);
  endtask

  logic [75:0] ray;
  int kinds [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 8};
  int missing;

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0000;
    tile_enable = 1'b0;
    ray_load = 1'b0;
    ray_in = '0;
    tri_valid = 1'b0;
    tri_in = '0;
    for (int n = 0; n < 24; n++) begin
      difference_seen[n] = 0;
    end
    @(negedge clk);
    idle(4);
    rst_n = 1'b1;
    idle(2);

    // ray load while disabled, then enable
    ray = make_ray(8);
    load_ray(ray);
    stream(ray, 200, 1);
    set_enable(1'b1);
    stream(ray, 1500, 1);

    // several rays, enabled
    foreach (kinds[n]) begin
      ray = make_ray(kinds[n]);
      load_ray(ray);
      stream(ray, 1200, kinds[n] == 8 ? 1 : 0);
    end

    // disable mid-run, load while disabled, enable again
    set_enable(1'b0);
    stream(ray, 300, 0);
    ray = make_ray(8);
    load_ray(ray);
    stream(ray, 100, 1);
    set_enable(1'b1);
    stream(ray, 1500, 1);

    // reset in mid-traffic
    stream(ray, 50, 1);
    reset_for(3);
    ray = make_ray(8);
    load_ray(ray);
    stream(ray, 1500, 1);
    ray = make_ray(1);
    load_ray(ray);
    stream(ray, 500, 0);
    idle(6);

    missing = 0;
    for (int n = 0; n < 3; n++) begin
      if (verdict_count[n] == 0) missing++;
    end
    for (int n = 0; n < 4; n++) begin
      if (bound_count[n] == 0) missing++;
      if (exponent_seen[n] == 0) missing++;
    end
    for (int n = 0; n < 24; n++) begin
      if (difference_seen[n] == 0) missing++;
    end
    for (int n = 0; n < 2; n++) begin
      if (extreme_lead_seen[n] == 0) missing++;
    end
    if (disabled_offered == 0) missing++;

    $display("tested %0d triangles, %0d offered while disabled", tested, disabled_offered);
    $display("verdicts: miss %0d, hit %0d, ambiguous %0d", verdict_count[0], verdict_count[1], verdict_count[2]);
    $display("edge sums at T %0d, T-1 %0d, -T %0d, -T+1 %0d", bound_count[0], bound_count[1], bound_count[2], bound_count[3]);
    $display("errors %0d, coverage points missing %0d", errors, missing);
    if (errors == 0 && missing == 0 && tested >= 10000) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL");
    end
  end

endmodule
