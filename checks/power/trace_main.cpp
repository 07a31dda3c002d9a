#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// Verilator's SAIF writer counts a toggle for every bit that is 1 at the first dump, so a window is
// taken as the difference of two runs that both count from time 0, never from a file opened late.
int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vbench>(context.get(), "");

  std::string saif_file;
  const char* saif_arg = context->commandArgsPlusMatch("saif=");
  if (saif_arg[0] != '\0') saif_file = std::string(saif_arg).substr(6);

  // simulation time is in ps
  uint64_t until = 0;
  const char* until_arg = context->commandArgsPlusMatch("saif_until_ns=");
  if (until_arg[0] != '\0') until = static_cast<uint64_t>(std::atof(until_arg + 15) * 1000.0 + 0.5);

  std::unique_ptr<VerilatedSaifC> trace;
  if (!saif_file.empty()) {
    trace = std::make_unique<VerilatedSaifC>();
    top->trace(trace.get(), 99);
    trace->open(saif_file.c_str());
  }

  bool stopped = false;
  while (!context->gotFinish()) {
    top->eval();
    if (trace) trace->dump(context->time());
    if (!top->eventsPending()) break;
    const uint64_t next = top->nextTimeSlot();
    if (until != 0 && next > until) {
      stopped = true;
      break;
    }
    context->time(next);
  }

  if (stopped && trace && until > context->time()) trace->dump(until);
  if (stopped) std::printf("SAIF stopped at %.3f ns\n", until / 1000.0);
  if (!stopped) top->final();
  if (trace) trace->close();
  return 0;
}
