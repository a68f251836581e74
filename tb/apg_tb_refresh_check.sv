`timescale 1ns/1ps

import apg_tb_pkg::*;

class apg_tb_refresh_check;
  localparam real NEVER = 1.0e30;
  localparam int PRINTED_ERRORS = 10;

  real pg_period = 7.5;
  int errors = 0;
  bit running = 0;  // the gate is open and the pattern side is out of reset
  bit refresh_on = 0;  // REF_CTRL.enable as last written
  bit enabled = 0;  // the schedule below still makes dues
  real interval_ns = 0.0;
  int interval_cycles = 0;
  real next_lo = 0.0;
  real next_hi = 0.0;
  real stop_at = NEVER;
  real maybe_from = NEVER;
  bit refine = 0;

  // DUES OF THE CURRENT EPOCH
  real due_lo[$];
  real due_hi[$];
  bit  due_definite[$];
  int  due_needed[$];
  int  due_active[$];
  bit  due_reported[$];
  int definite_count = 0;
  int first_open = 0;
  int refs = 0;
  int extra = 0;
  int active_run = 0;

  // FIGURES
  longint total_refs = 0;
  longint total_dues = 0;
  real last_ref_time = -1.0;
  real ref_times[$];
  int worst_wait = 0;

  function void fail(string text);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("ERROR: %0t refresh: %s", $time, text);
  endfunction

  function void start_epoch();
    due_lo.delete();
    due_hi.delete();
    due_definite.delete();
    due_needed.delete();
    due_active.delete();
    due_reported.delete();
    definite_count = 0;
    first_open = 0;
    refs = 0;
    extra = 0;
  endfunction

  function void add_due(real lo, real hi, bit definite);
    if (definite)
      definite_count++;
    due_lo.push_back(lo);
    due_hi.push_back(hi);
    due_definite.push_back(definite);
    due_needed.push_back(definite_count);
    due_active.push_back(0);
    due_reported.push_back(0);
    total_dues++;
  endfunction

  function void renumber();
    definite_count = 0;
    for (int k = 0; k < due_lo.size(); k++) begin
      if (due_definite[k])
        definite_count++;
      due_needed[k] = definite_count;
    end
  endfunction

  // EVENTS FROM THE TEST
  // The first refresh falls due one interval after the enable reaches clk_ref.
  function void enable(real sent, real done, int interval);
    interval_ns = interval * REF_PERIOD;
    interval_cycles = int'(interval_ns / pg_period + 0.999);
    refresh_on = 1;
    enabled = 1;
    stop_at = NEVER;
    maybe_from = NEVER;
    next_lo = sent + interval_ns;
    next_hi = done + interval_ns + 4 * REF_PERIOD;
    refine = 1;
  endfunction

  function void disable_refresh(real sent, real done);
    refresh_on = 0;
    maybe_from = sent;
    stop_at = done + 4 * REF_PERIOD;
    for (int k = 0; k < due_lo.size(); k++)
      if (due_hi[k] >= sent)
        due_definite[k] = 0;
    renumber();
  endfunction

  function void ref_reset_assert(real asserted);
    stop_at = asserted;
    for (int k = 0; k < due_lo.size(); k++)
      if (due_hi[k] >= asserted)
        due_definite[k] = 0;
    renumber();
  endfunction

  // The release makes one refresh due at once, and the reset may add one more.
  function void ref_reset_release(real released);
    if (!refresh_on)
      return;
    enabled = 1;
    stop_at = NEVER;
    maybe_from = NEVER;
    next_lo = released;
    next_hi = released + 5 * REF_PERIOD;
    refine = 0;
    extra++;
  endfunction

  // rst_pg_n clears REF_CTRL and the owed count.
  function void pg_reset_assert();
    start_epoch();
    refresh_on = 0;
    enabled = 0;
    stop_at = NEVER;
    extra = 1;
  endfunction

  // A long stop saturates the owed count, and the refreshes past eight are lost.
  function void forgive();
    start_epoch();
    extra = 8;
  endfunction

  // EVERY CLK_PG EDGE
  function void tick(real now, bit ref_taken, bit ready);
    bit active;
    active = running && ready;

    while (enabled && next_lo <= now) begin
      if (next_lo >= stop_at) begin
        enabled = 0;
        break;
      end
      add_due(next_lo, next_hi, next_hi < maybe_from);
      next_lo += interval_ns;
      next_hi += interval_ns;
    end

    if (ref_taken) begin
      refs++;
      total_refs++;
      ref_times.push_back(now);
      if (ref_times.size() > 64)
        void'(ref_times.pop_front());
      last_ref_time = now;
      if (refs > due_lo.size() + extra) begin
        fail($sformatf("refresh beat %0d with only %0d refreshes due", refs, due_lo.size()));
        extra++;
      end
      if (refine && refs == 1 && extra == 0 && due_lo.size() == 1) begin
        if (now < due_hi[0])
          due_hi[0] = now;
        if (active_run >= 16 && now - 12 * pg_period - REF_PERIOD > due_lo[0])
          due_lo[0] = now - 12 * pg_period - REF_PERIOD;
        next_lo = due_lo[0] + interval_ns;
        next_hi = due_hi[0] + interval_ns;
        refine = 0;
      end
    end

    for (int k = first_open; k < due_lo.size(); k++) begin
      if (due_hi[k] > now)
        break;
      if (active)
        due_active[k]++;
      if (due_definite[k] && refs < due_needed[k] && due_active[k] > interval_cycles
          && !due_reported[k]) begin
        fail($sformatf("refresh due by %0.1f ns is late: %0d running cycles", due_hi[k],
                       due_active[k]));
        due_reported[k] = 1;
      end
    end
    while (first_open < due_lo.size() && refs >= due_needed[first_open]) begin
      if (due_definite[first_open] && due_active[first_open] > worst_wait)
        worst_wait = due_active[first_open];
      first_open++;
    end

    active_run = active ? active_run + 1 : 0;
  endfunction

endclass
