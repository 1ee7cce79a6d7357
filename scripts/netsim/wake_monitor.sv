// Regional clock gate wake order

module netsim_wake_monitor #(
  parameter int LIMIT = 8
) (
  input logic       core_clk,
  input logic [5:0] enable
);

  // Regions in the wake order of the specification: TX flit path, channels 0
  // to 3, RX flit path. Bit r of enable is the enable pin of region r's gate.
  string names [6] = '{"TX flit path", "channel 0", "channel 1", "channel 2", "channel 3", "RX flit path"};

  longint cycle = 0;
  longint asleep_since = 0;
  longint wake_start = 0;
  longint opened [6];
  logic [5:0] previous = '0;
  bit armed = 0;
  bit asleep = 0;
  bit waking = 0;
  int sleeps = 0;
  int wakes = 0;
  int reopened = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("wake stagger: FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Check a completed wake: the specification's order and the limit.
  function automatic void check_wake();
    string line;
    line = "";
    for (int region = 0; region < 6; region++) begin
      line = {line, $sformatf(" %s +%0d", names[region], opened[region] - wake_start)};
      if (region > 0 && opened[region] <= opened[region - 1]) begin
        fail($sformatf("wake %0d: %s opened in cycle +%0d, not after %s", wakes, names[region],
                       opened[region] - wake_start, names[region - 1]));
      end
    end
    if (cycle - wake_start + 1 > LIMIT) begin
      fail($sformatf("wake %0d: all six gates open only in cycle %0d of the wake, limit %0d", wakes,
                     cycle - wake_start + 1, LIMIT));
    end
    $display("wake stagger: wake %0d in cycle %0d after %0d cycles asleep, all open in %0d cycles:%s", wakes,
             wake_start, wake_start - asleep_since, cycle - wake_start + 1, line);
  endfunction

  // Sample the enables in the middle of each core cycle, where the gates'
  // latches are open and the value is the one the next edge will see.
  always @(negedge core_clk) begin
    logic [5:0] rising;
    logic [5:0] falling;
    cycle++;
    rising = enable & ~previous;
    falling = previous & ~enable;
    if (armed && $isunknown(enable)) begin
      fail($sformatf("gate enables unknown: %b", enable));
    end else if (!armed) begin
      armed = (enable == 6'b111111);
    end else if (waking) begin
      // A gate may close again while the wake goes on (the TX flit path
      // opens for a single landing flit before its own enable arrives), but
      // no two gates may open in one cycle.
      if ($countones(rising) > 1) begin
        fail($sformatf("wake %0d: %0d gates opened together in cycle +%0d (%b)", wakes + 1, $countones(rising),
                       cycle - wake_start, rising));
      end
      for (int region = 0; region < 6; region++) begin
        if (falling[region]) begin
          reopened++;
          $display("wake stagger: wake %0d: %s closed again in cycle +%0d", wakes + 1, names[region],
                   cycle - wake_start);
        end
        if (rising[region] && opened[region] < 0) begin
          opened[region] = cycle;
        end
      end
      if (enable == 6'b111111) begin
        waking = 0;
        wakes++;
        check_wake();
      end else if (cycle - wake_start + 1 > 4 * LIMIT) begin
        fail($sformatf("wake %0d: gates %b still closed in cycle +%0d", wakes + 1, ~enable, cycle - wake_start));
        waking = 0;
      end
    end else if (enable == 6'b000000) begin
      if (!asleep) begin
        sleeps++;
        asleep_since = cycle;
      end
      asleep = 1;
    end else if (asleep) begin
      asleep = 0;
      waking = 1;
      wake_start = cycle;
      for (int region = 0; region < 6; region++) begin
        opened[region] = enable[region] ? cycle : -1;
      end
      if ($countones(enable) > 1) begin
        fail($sformatf("wake %0d: %0d gates opened together in its first cycle (%b)", wakes + 1, $countones(enable),
                       enable));
      end
    end
    previous = enable;
  end

  final begin
    if (waking) begin
      fail("the run ended during a wake");
    end
    $display("wake stagger: %0d sleeps, %0d wakes, %0d gates closed again during a wake, %0d failures", sleeps, wakes,
             reopened, failures);
    if (wakes == 0) begin
      $display("wake stagger: FAIL no wake from a full sleep was seen");
    end else if (failures == 0) begin
      $display("wake stagger: PASS");
    end
  end

endmodule
