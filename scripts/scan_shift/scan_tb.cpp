// template: scan_shift.py fills in the chain count and the harness ports
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vscan_harness.h"
#include "verilated.h"

static uint64_t next_random(uint64_t& state) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state;
}

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: scan_sim CYCLES TRACE [verilator options]\n");
    return 2;
  }
  const long cycles = std::atol(argv[1]);
  std::FILE* trace = std::fopen(argv[2], "w");
  if (cycles <= 0 || trace == nullptr) {
    std::fprintf(stderr, "scan_sim: bad cycle count or trace file\n");
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vscan_harness>(context.get());

  const int width = @WIDTH@;
  CData* inputs[] = {@INPUTS@};
  CData* outputs[] = {@OUTPUTS@};
  char sent[width + 1];
  char seen[width + 1];
  sent[width] = seen[width] = '\0';

  // shift mode from the first edge
  top->scan_en = 1;
  top->test_mode = 1;
  top->core_clk = 0;
  top->ring_clk = 0;
  top->eval();

  // both clocks in phase, scan_in changed and scan_out sampled while they are low
  uint64_t state = 0x9e3779b97f4a7c15ull;
  for (long cycle = 0; cycle < cycles; ++cycle) {
    for (int bit = 0; bit < width; ++bit) {
      *inputs[bit] = next_random(state) >> 63;
      sent[bit] = *inputs[bit] ? '1' : '0';
    }
    top->core_clk = 0;
    top->ring_clk = 0;
    top->eval();
    for (int bit = 0; bit < width; ++bit) seen[bit] = *outputs[bit] ? '1' : '0';
    std::fprintf(trace, "%s %s\n", sent, seen);
    top->core_clk = 1;
    top->ring_clk = 1;
    top->eval();
  }

  top->final();
  if (std::fclose(trace) != 0) return 1;
  return 0;
}
