// Model arithmetic check
`timescale 1ns/1ps
module model_arith_tb;
  import duc_model_pkg::*;

  int fd;
  int checks;
  int errors;
  string kind;
  string path;

  // Report one comparison
  task automatic check(input string what, input longint got, input longint expected);
    checks++;
    if (got != expected) begin
      errors++;
      if (errors <= 10)
        $display("ARITH MISMATCH %s got %0d expected %0d", what, got, expected);
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("ARITH FAIL no +vectors");
      $finish;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ARITH FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(fd, "%s", kind) == 1) begin
      int v [12];
      case (kind)
        "farrow": begin
          void'($fscanf(fd, "%d %d %d %d %d %d", v[0], v[1], v[2], v[3], v[4], v[5]));
          check($sformatf("farrow(%0d,%0d,%0d,%0d,%0d)", v[0], v[1], v[2], v[3], v[4]),
                longint'(farrow(16'(v[0]), 16'(v[1]), 16'(v[2]), 16'(v[3]), 12'(v[4]))), longint'(v[5]));
        end
        "mix": begin
          void'($fscanf(fd, "%d %d %d %d %d", v[0], v[1], v[2], v[3], v[4]));
          check($sformatf("mix(%0d,%0d,%0d,%0d)", v[0], v[1], v[2], v[3]),
                longint'(mix(16'(v[0]), 16'(v[1]), 16'(v[2]), 16'(v[3]))), longint'(v[4]));
        end
        "nco": begin
          logic [31:0] cs;
          void'($fscanf(fd, "%d %d %d %d %d", v[0], v[1], v[2], v[3], v[4]));
          cs = nco_map({16'(v[1]), 16'(v[0])}, 2'(v[2]));
          check($sformatf("nco cos(%0d,%0d,%0d)", v[0], v[1], v[2]), longint'($signed(cs[15:0])), longint'(v[3]));
          check($sformatf("nco sin(%0d,%0d,%0d)", v[0], v[1], v[2]), longint'($signed(cs[31:16])), longint'(v[4]));
        end
        "eq": begin
          logic signed [15:0] z [EQ_TAPS];
          logic signed [15:0] h [EQ_HALF+1];
          for (int i = 0; i < EQ_TAPS; i++) begin
            void'($fscanf(fd, "%d", v[0]));
            z[i] = 16'(v[0]);
          end
          for (int i = 0; i <= EQ_HALF; i++) begin
            void'($fscanf(fd, "%d", v[0]));
            h[i] = 16'(v[0]);
          end
          void'($fscanf(fd, "%d", v[8]));
          check("eq", longint'(equalize(z, h)), longint'(v[8]));
        end
        "step": begin
          logic [31:0] next;
          void'($fscanf(fd, "%d %d %d %d %d %d %d", v[0], v[1], v[2], v[3], v[4], v[5], v[6]));
          next = position_step(v[0], v[1], v[2], v[3], v[4]);
          check("step p_int", longint'(next[31:16]), longint'(v[5]));
          check("step p_rem", longint'(next[15:0]), longint'(v[6]));
        end
        "lane": begin
          int start, offset, mu;
          void'($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d", v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7],
                        v[8], v[9]));
          lane_position(v[0], v[1], v[2], v[3], v[4], v[5], v[6], start, offset, mu);
          check("lane start", longint'(start), longint'(v[7]));
          check("lane offset", longint'(offset), longint'(v[8]));
          check("lane mu", longint'(mu), longint'(v[9]));
        end
        default: begin
          $display("ARITH FAIL unknown vector kind %s", kind);
          errors++;
        end
      endcase
    end
    $fclose(fd);
    $display("ARITH %0d checks, %0d mismatches", checks, errors);
    if (errors == 0 && checks >= 1000)
      $display("ARITH PASS");
    else
      $display("ARITH FAIL");
    $finish;
  end
endmodule
