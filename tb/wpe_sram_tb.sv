// ==========================================================================
// wpe_sram_tb.sv : read data hold of the SRAM wrappers
// ==========================================================================

`timescale 1ns / 1ps

// Random reads, writes, idle cycles and resets on one wrapper, against a
// model of its macro and output register
module wpe_sram_exercise #(
  parameter string NAME    = "",
  parameter int    ADDRESS = 8,
  parameter int    WIDTH   = 64,
  parameter int    CYCLES  = 4000
) (
  input  logic               clk,
  output logic               rst,
  output logic               enable,
  output logic               write,
  output logic [ADDRESS-1:0] address,
  output logic [WIDTH-1:0]   write_data,
  input  logic [WIDTH-1:0]   read_data,
  output logic               done,
  output int                 errors,
  output int                 held_checks
);

  localparam int DEPTH = 1 << ADDRESS;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] macro_word;
  logic [WIDTH-1:0] expected;
  bit               pending = 1'b0;
  bit               loaded  = 1'b0;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 32)
      word[bit_index +: 32] = $urandom;
    return word;
  endfunction

  // Inputs change between edges, and the model follows each edge
  task automatic drive(bit reset, bit enabled, bit writing, int where);
    bit loads;
    @(negedge clk);
    rst        = reset;
    enable     = enabled;
    write      = writing;
    address    = ADDRESS'(where);
    write_data = random_word();
    @(posedge clk);
    loads = pending;
    if (pending) begin
      expected = macro_word;
      loaded   = 1'b1;
    end
    pending = !reset && enabled && !writing;
    if (enabled) begin
      macro_word = memory[where];
      if (writing)
        memory[where] = write_data;
    end
    #0.1;
    if (loaded && read_data !== expected) begin
      errors++;
      if (errors <= 5)
        $display("sram: %s read data %h at %0.3f ns, %h %s", NAME, read_data, $realtime,
                 expected, loads ? "read" : "held");
    end
    if (loaded && !loads)
      held_checks++;
  endtask

  initial begin
    int choice;
    done        = 1'b0;
    errors      = 0;
    held_checks = 0;
    rst         = 1'b1;
    enable      = 1'b0;
    write       = 1'b0;
    address     = '0;
    write_data  = '0;
    repeat (3) drive(1'b1, 1'b0, 1'b0, 0);

    // fill, so that every read is of a known word
    for (int where = 0; where < DEPTH; where++)
      drive(1'b0, 1'b1, 1'b1, where);

    // reads, writes, idle cycles and resets
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      choice = $urandom_range(99);
      if (choice < 35)
        drive(1'b0, 1'b1, 1'b0, $urandom_range(DEPTH - 1));
      else if (choice < 70)
        drive(1'b0, 1'b1, 1'b1, $urandom_range(DEPTH - 1));
      else if (choice < 97)
        drive(1'b0, 1'b0, $urandom_range(1), $urandom_range(DEPTH - 1));
      else
        drive(1'b1, $urandom_range(1), $urandom_range(1), $urandom_range(DEPTH - 1));
    end
    done = 1'b1;
  end

endmodule

module wpe_sram_tb;

  logic clk = 1'b0;

  always #0.588 clk = ~clk;

  // ========================================================================
  // Wrappers
  // ========================================================================

  logic         rst_a, enable_a, write_a, done_a;
  logic [7:0]   address_a;
  logic [63:0]  write_data_a, read_data_a;
  int           errors_a, held_a;

  logic         rst_b, enable_b, write_b, done_b;
  logic [7:0]   address_b;
  logic [127:0] write_data_b, read_data_b;
  int           errors_b, held_b;

  logic         rst_c, enable_c, write_c, done_c;
  logic [5:0]   address_c;
  logic [255:0] write_data_c, read_data_c;
  int           errors_c, held_c;

  logic         rst_d, enable_d, write_d, done_d;
  logic [5:0]   address_d;
  logic [27:0]  write_data_d, read_data_d;
  int           errors_d, held_d;

  wpe_sram_256x64 u_sram_256x64 (
    .clk (clk), .rst (rst_a), .enable (enable_a), .write (write_a), .address (address_a),
    .write_data (write_data_a), .read_data (read_data_a)
  );

  wpe_sram_256x128 u_sram_256x128 (
    .clk (clk), .rst (rst_b), .enable (enable_b), .write (write_b), .address (address_b),
    .write_data (write_data_b), .read_data (read_data_b)
  );

  wpe_sram_64x256 u_sram_64x256 (
    .clk (clk), .rst (rst_c), .enable (enable_c), .write (write_c), .address (address_c),
    .write_data (write_data_c), .read_data (read_data_c)
  );

  wpe_sram_64x28 u_sram_64x28 (
    .clk (clk), .rst (rst_d), .enable (enable_d), .write (write_d), .address (address_d),
    .write_data (write_data_d), .read_data (read_data_d)
  );

  // ========================================================================
  // Stimulus and checks
  // ========================================================================

  wpe_sram_exercise #(.NAME ("wpe_sram_256x64"), .ADDRESS (8), .WIDTH (64)) u_exercise_a (
    .clk (clk), .rst (rst_a), .enable (enable_a), .write (write_a), .address (address_a),
    .write_data (write_data_a), .read_data (read_data_a), .done (done_a), .errors (errors_a),
    .held_checks (held_a)
  );

  wpe_sram_exercise #(.NAME ("wpe_sram_256x128"), .ADDRESS (8), .WIDTH (128)) u_exercise_b (
    .clk (clk), .rst (rst_b), .enable (enable_b), .write (write_b), .address (address_b),
    .write_data (write_data_b), .read_data (read_data_b), .done (done_b), .errors (errors_b),
    .held_checks (held_b)
  );

  wpe_sram_exercise #(.NAME ("wpe_sram_64x256"), .ADDRESS (6), .WIDTH (256)) u_exercise_c (
    .clk (clk), .rst (rst_c), .enable (enable_c), .write (write_c), .address (address_c),
    .write_data (write_data_c), .read_data (read_data_c), .done (done_c), .errors (errors_c),
    .held_checks (held_c)
  );

  wpe_sram_exercise #(.NAME ("wpe_sram_64x28"), .ADDRESS (6), .WIDTH (28)) u_exercise_d (
    .clk (clk), .rst (rst_d), .enable (enable_d), .write (write_d), .address (address_d),
    .write_data (write_data_d), .read_data (read_data_d), .done (done_d), .errors (errors_d),
    .held_checks (held_d)
  );

  initial begin
    int errors;
    wait (done_a && done_b && done_c && done_d);
    errors = errors_a + errors_b + errors_c + errors_d;
    $display("sram: %0d, %0d, %0d and %0d checks of held read data", held_a, held_b, held_c,
             held_d);
    if (errors != 0 || held_a == 0 || held_b == 0 || held_c == 0 || held_d == 0)
      $error("sram: fail, %0d wrong read data", errors);
    else
      $display("sram: pass");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "sram: watchdog");
  end

endmodule
