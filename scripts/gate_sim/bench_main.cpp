// ============================================================================
// bench_main.cpp : bench loop with one window of dumped activity
// ============================================================================
#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// value of +NAME=VALUE, or the fallback
static std::string plusarg(VerilatedContext* context, const std::string& name, const std::string& fallback) {
  const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
  if (match.empty()) return fallback;
  return match.substr(match.find('=') + 1);
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vbench> top{new Vbench{context.get(), "TOP"}};

  // --------------------------------------------------------------------------
  // activity window in ps
  // --------------------------------------------------------------------------
  const std::string file  = plusarg(context.get(), "activity_file", "");
  const uint64_t    start = std::strtoull(plusarg(context.get(), "activity_start_ps", "0").c_str(), nullptr, 10);
  const uint64_t    end   = std::strtoull(plusarg(context.get(), "activity_end_ps", "0").c_str(), nullptr, 10);
  bool              armed = !file.empty() && end > start;
  std::unique_ptr<VerilatedVcdC> trace;

  // --------------------------------------------------------------------------
  // time loop
  // --------------------------------------------------------------------------
  // The window opens and closes on its exact times, with an evaluation of
  // its own where no event falls there, so every run's window has the same
  // length.
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (trace) trace->dump(now);
    if (trace && now >= end) {
      trace->close();
      trace.reset();
      armed = false;
    }
    if (!top->eventsPending()) break;
    uint64_t next = top->nextTimeSlot();

    if (armed && !trace && next >= start) {
      context->time(start);
      trace.reset(new VerilatedVcdC);
      top->trace(trace.get(), 99);
      trace->open(file.c_str());
      continue;
    }
    if (trace && next > end) next = end;
    context->time(next);
  }

  if (trace) trace->close();
  top->final();
  if (armed) {
    VL_PRINTF("activity window not reached: %s\n", file.c_str());
    return 2;
  }
  return 0;
}
