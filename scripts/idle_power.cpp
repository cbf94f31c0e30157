#include <cstdint>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_vcd_c.h"

// The replay build defines IDLE_POWER_REPLAY and holds the netlists alone.
// The bench build holds the bench with the netlists under it.
#ifdef IDLE_POWER_REPLAY
#include "Vroslyn_hfu.h"
#include "Vroslyn_hfu___024root.h"
#include "idle_power_ports.h"

// REPLAY
static bool load(const ReplayPort& port, const std::string& hex, std::vector<uint8_t>& bytes) {
  bytes.assign(port.bytes, 0);
  int bit = 0;
  for (auto digit = hex.rbegin(); digit != hex.rend(); ++digit, bit += 4) {
    int value;
    if (*digit >= '0' && *digit <= '9') value = *digit - '0';
    else if (*digit >= 'a' && *digit <= 'f') value = *digit - 'a' + 10;
    else return false;
    if (value == 0) continue;
    if (bit >= port.width || (bit + 4 > port.width && (value >> (port.width - bit)) != 0)) return false;
    bytes[bit / 8] |= static_cast<uint8_t>(value << (bit % 8));
  }
  return true;
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vroslyn_hfu> design{new Vroslyn_hfu{context.get(), "dut"}};

  std::map<std::string, const ReplayPort*> ports;
  static const ReplayPort table[] = REPLAY_PORTS(design.get());
  for (const ReplayPort& port : table) ports[port.name] = &port;

  std::string stimulus_path = context->commandArgsPlusMatch("stimulus=");
  std::string vcd_path = context->commandArgsPlusMatch("vcd=");
  if (stimulus_path.size() <= 10 || vcd_path.size() <= 5) {
    VL_PRINTF("FAIL: give +stimulus=FILE and +vcd=FILE\n");
    return 2;
  }
  std::ifstream stimulus(stimulus_path.substr(10));
  if (!stimulus) {
    VL_PRINTF("FAIL: cannot read %s\n", stimulus_path.substr(10).c_str());
    return 2;
  }
  VerilatedVcdC trace;
  design->trace(&trace, 99);
  trace.open(vcd_path.substr(5).c_str());

  // Each time step applies the clock changes, then the other inputs, and
  // checks every output against what the bench saw. Every activity flag is
  // set before each dump, so that no change can be missed by the trace.
  std::vector<uint8_t> bytes;
  std::vector<std::pair<const ReplayPort*, std::vector<uint8_t>>> clocks, inputs, outputs;
  std::map<std::string, std::vector<uint8_t>> expected;
  uint64_t time = 0;
  bool started = false;
  long steps = 0;
  long mismatches = 0;
  auto step = [&]() {
    context->time(time);
    for (auto& change : clocks) std::memcpy(change.first->data, change.second.data(), change.first->bytes);
    design->eval();
    for (auto& change : inputs) std::memcpy(change.first->data, change.second.data(), change.first->bytes);
    design->eval();
    std::memset(&design->rootp->__Vm_traceActivity, 1, sizeof(design->rootp->__Vm_traceActivity));
    trace.dump(time);
    for (auto& change : outputs) expected[change.first->name] = change.second;
    for (auto& entry : expected) {
      const ReplayPort* port = ports[entry.first];
      if (std::memcmp(port->data, entry.second.data(), port->bytes) != 0) {
        if (++mismatches <= 20) VL_PRINTF("MISMATCH at %llu: output %s\n", (unsigned long long)time, port->name);
      }
    }
    clocks.clear();
    inputs.clear();
    outputs.clear();
    ++steps;
  };

  std::string line;
  while (std::getline(stimulus, line)) {
    if (line.empty()) continue;
    if (line[0] == '#') {
      if (started) step();
      time = std::stoull(line.substr(1));
      started = true;
      continue;
    }
    std::istringstream fields(line);
    std::string kind, name, hex;
    fields >> kind >> name >> hex;
    auto found = ports.find(name);
    if (found == ports.end() || !load(*found->second, hex, bytes) || kind.size() != 1
        || (kind == "o") == found->second->input) {
      VL_PRINTF("FAIL: unparsed stimulus line: %s\n", line.c_str());
      return 1;
    }
    auto& list = kind == "c" ? clocks : kind == "i" ? inputs : outputs;
    list.emplace_back(found->second, bytes);
  }
  if (started) step();

  design->final();
  trace.close();
  VL_PRINTF("replay: %ld time steps, %ld output mismatches\n", steps, mismatches);
  return mismatches == 0 && steps > 0 ? 0 : 1;
}

#else
// BENCH RUN
#include "Vroslyn_hfu_tb.h"
#include "Vroslyn_hfu_tb___024root.h"

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vroslyn_hfu_tb> bench{new Vroslyn_hfu_tb{context.get()}};

  std::string path = context->commandArgsPlusMatch("vcd=");
  if (path.size() <= 5) {
    VL_PRINTF("FAIL: no +vcd=FILE given\n");
    return 2;
  }
  VerilatedVcdC trace;
  bench->trace(&trace, 99);
  trace.open(path.substr(5).c_str());

  // Every signal is compared before each dump. Verilator 5.046 misses the
  // activity flag of a coroutine that writes a clock (the bench's clk falls
  // unseen), and its trace would then hold the clock still.
  while (!context->gotFinish()) {
    bench->eval();
    std::memset(&bench->rootp->__Vm_traceActivity, 1, sizeof(bench->rootp->__Vm_traceActivity));
    trace.dump(context->time());
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }

  bench->final();
  trace.close();
  if (!context->gotFinish()) {
    VL_PRINTF("FAIL: the bench ran out of events before $finish\n");
    return 1;
  }
  return 0;
}

#endif
