#include <algorithm>
#include <cstdio>
#include <thread>

#include "engine.h"

namespace atpg {

static const uint64_t all = ~uint64_t(0);

// CHAIN TEST
// The flush pattern 0011 is shifted through every chain. A fault on the shift path is claimed only when
// the wrong bit it makes is certain and reaches scan_out unchanged:
// - For each chain the fault touches, flop k is the last one whose shift inputs (SCD, SCE, CLK,
//   RESET_B and clock enable cones, lockup latch) hold the fault site. The flops after k do not see the
//   site, so they shift k's bit out as it is. A site on the path from the last flop to scan_out is
//   left to the capture model, which measures scan_out in every pattern.
// - Flop k's inputs are taken in the fault-free shift state: every flop holds its flush bit and the X
//   sources stay X. This assumes the flops that feed k's D hold their flush bits, which the flops at or
//   after the first touched position of a chain need not do in the faulty machine; the count that takes
//   those as X is written too (chain_detected_strict).
// - Flop k's faulty next state, RESET_B low ? 0 : (edge ? (SCE ? SCD : D) : Q), must be known and differ
//   from the flush bit in some of the four phases of the pattern.
// - A fault that takes every clock edge from flop k (a stuck clock path pin) freezes k, so the bits it
//   shifts out are constant while the flush needs both values there: detected as well.
void Engine::chain_test() {
  int chain_count = int(chains.size());
  if (chain_count == 0) return;
  const int none = 0x3fffffff;
  // reach per node and chain: first and last position whose shift inputs depend on the node
  std::vector<int> first(size_t(node_count) * chain_count, none), last(size_t(node_count) * chain_count, -1);
  std::vector<int> clock_first(size_t(node_count) * chain_count, none), clock_last(size_t(node_count) * chain_count, -1);
  auto seed = [&](std::vector<int> &low, std::vector<int> &high, int node, int chain, int position) {
    if (node < 0) return;
    size_t at = size_t(node) * chain_count + chain;
    low[at] = std::min(low[at], position);
    high[at] = std::max(high[at], position);
  };
  const auto &cells = design.cells;
  const auto &library = design.library;
  std::vector<uint8_t> next_gate(gates.size(), 0);
  for (int c = 0; c < chain_count; c++) {
    for (size_t k = 0; k < chains[c].cells.size(); k++) {
      int cell = chains[c].cells[k].cell, state = cell_state[cell];
      const LibCell &lib = library.cells[cells[cell].lib];
      const Gate &gate = gates[driver[next_node[state]]];
      next_gate[driver[next_node[state]]] = 1;
      for (size_t i = 0; i < gate.inputs.size(); i++) {
        int site = gate.sites[i];
        bool relevant = site < 0 ? gate.inputs[i] != state_node[state] : false;
        if (site >= 0) {
          int pin = sites[site].pin;
          relevant = pin == lib.clear || pin == lib.scan_enable || pin == lib.scan_in || (lib.scan_in < 0 && pin == lib.data);
        }
        if (relevant) seed(first, last, gate.inputs[i], c, int(k));
      }
      seed(clock_first, clock_last, cells[cell].nets[lib.clock], c, int(k));
    }
    seed(first, last, output_node[std::find(output_ports.begin(), output_ports.end(), chains[c].out_port) - output_ports.begin()], c,
         int(chains[c].cells.size()));
  }
  // a gated clock reaches back to the clock only; its enable is already a shift input of the flops
  std::vector<uint8_t> gated(gates.size(), 0);
  for (int g : gated_clock_gates_) gated[g] = 1;
  for (auto it = order.rbegin(); it != order.rend(); ++it) {
    const Gate &gate = gates[*it];
    if (next_gate[*it]) continue;
    size_t out = size_t(gate.output) * chain_count;
    for (size_t i = 0; i < gate.inputs.size(); i++) {
      size_t in = size_t(gate.inputs[i]) * chain_count;
      for (int c = 0; c < chain_count; c++) {
        first[in + c] = std::min(first[in + c], first[out + c]);
        last[in + c] = std::max(last[in + c], last[out + c]);
        if (gated[*it] && i > 0) continue;
        clock_first[in + c] = std::min(clock_first[in + c], clock_first[out + c]);
        clock_last[in + c] = std::max(clock_last[in + c], clock_last[out + c]);
      }
    }
  }

  // fault-free shift state, four phases in bits 0..3
  int port_base = int(sites.size() - design.ports.size());
  auto flush = [](int t) { return (t & 3) >= 2 ? 1 : 0; };  // scan_in carries 0011...
  std::vector<int> scan_in_input(chain_count, -1);
  for (int c = 0; c < chain_count; c++)
    for (size_t i = 0; i < input_ports.size(); i++)
      if (input_ports[i] == chains[c].in_port) scan_in_input[c] = int(i);
  std::vector<Value> base(node_count);
  for (int n = 0; n < node_count; n++) {
    Value value;
    switch (source[n]) {
      case Source::zero: value.zero = all; break;
      case Source::one: value.one = all; break;
      case Source::input: {
        int index = source_index[n];
        int fixed = index == scan_enable_input ? 1 : fixed_input[index];
        for (int c = 0; c < chain_count; c++)
          if (scan_in_input[c] == index) {
            for (int t = 0; t < 4; t++) (flush(t) ? value.one : value.zero) |= uint64_t(1) << t;
          }
        if (fixed == 0) value.zero = all;
        if (fixed == 1) value.one = all;
        break;
      }
      case Source::state: {
        int state = source_index[n];
        if (chain_position[state] >= 0) {
          int c = chain_position[state] / 65536, k = chain_position[state] % 65536;
          int parity = chains[c].cells[k].in_parity;
          for (int t = 0; t < 4; t++) ((flush(t - 1 - k + 4 * 65536) ^ parity) ? value.one : value.zero) |= uint64_t(1) << t;
        } else if (state_constant[state] >= 0) {
          (state_constant[state] ? value.one : value.zero) = all;
        }
        break;
      }
      default: break;
    }
    base[n] = value;
  }

  std::vector<int> targets;
  for (size_t f = 0; f < representatives.size(); f++)
    if (shift_path[f] && fault_class[f] != unused && fault_class[f] != tied) targets.push_back(int(f));
  std::vector<uint8_t> found(targets.size(), 0);
  int workers = std::max(1, threads);
  for (int strict = 1; strict >= 0; strict--) {
  std::vector<std::thread> pool;
  std::atomic<int> next{0};
  for (int w = 0; w < workers; w++)
    pool.emplace_back([&, strict] {
      std::vector<Value> memo(node_count);
      std::vector<int> stamp(node_count, 0);
      int id = 0;
      std::vector<int> low(chain_count), high(chain_count), clock_high(chain_count);
      while (true) {
        int index = next.fetch_add(1);
        if (index >= int(targets.size())) break;
        int fault = representatives[targets[index]];
        int site = fault / 2;
        const Site &record = sites[site];
        Value forced;
        (fault & 1 ? forced.one : forced.zero) = all;
        // reach of the site
        for (int c = 0; c < chain_count; c++) {
          low[c] = none;
          high[c] = -1;
          clock_high[c] = -1;
        }
        auto merge = [&](int node, bool with_clock) {
          size_t at = size_t(node) * chain_count;
          for (int c = 0; c < chain_count; c++) {
            low[c] = std::min(low[c], first[at + c]);
            high[c] = std::max(high[c], last[at + c]);
            if (with_clock) {
              low[c] = std::min(low[c], clock_first[at + c]);
              high[c] = std::max(high[c], clock_last[at + c]);
              clock_high[c] = std::max(clock_high[c], clock_last[at + c]);
            }
          }
        };
        if (record.stem >= 0) merge(record.stem, true);
        for (auto &branch : record.branches) {
          const Gate &gate = gates[branch.first];
          if (next_gate[branch.first]) {
            int state = source_index[gate.inputs.back()];
            if (chain_position[state] >= 0) {
              int c = chain_position[state] / 65536, k = chain_position[state] % 65536;
              low[c] = std::min(low[c], k);
              high[c] = std::max(high[c], k);
            }
          } else {
            merge(gate.output, true);
          }
        }
        if (data_position[site] >= 0) {
          int c = data_position[site] / 65536, k = data_position[site] % 65536;
          low[c] = std::min(low[c], k);
          high[c] = std::max(high[c], k);
        }
        if (record.cell >= 0 && clock_site[site]) {
          const LibCell &lib = library.cells[cells[record.cell].lib];
          int state = cell_state[record.cell];
          if (lib.kind == Kind::flop && record.pin == lib.clock && state >= 0 && chain_position[state] >= 0) {
            int c = chain_position[state] / 65536, k = chain_position[state] % 65536;
            low[c] = std::min(low[c], k);
            high[c] = std::max(high[c], k);
            clock_high[c] = std::max(clock_high[c], k);
          }
          if (record.port < 0 && lib.kind != Kind::flop && record.stem < 0 && record.branches.empty()) {
            // a clock pin the frame does not read (a clock gate's clock input): its output carries the reach
            int out = lib.kind == Kind::clock_gate ? cells[record.cell].nets[lib.gate_out] : -1;
            if (out >= 0) merge(out, true);
          }
        }
        if (record.port >= 0 && design.ports[record.port].name == clock_port) merge(record.stem, true);
        if (record.port >= 0 && design.ports[record.port].output) {
          for (int c = 0; c < chain_count; c++)
            if (chains[c].out_port == record.port) high[c] = int(chains[c].cells.size());
        }

        id++;
        auto value = [&](auto &&self, int node) -> Value {
          if (node == record.stem) return forced;
          if (stamp[node] == id) return memo[node];
          Value result;
          if (driver[node] < 0) {
            result = base[node];
            if (source[node] == Source::state) {
              int state = source_index[node];
              if (chain_position[state] >= 0) {
                int c = chain_position[state] / 65536, k = chain_position[state] % 65536;
                if (strict && k >= low[c]) result = Value();
              }
            }
          } else {
            const Gate &gate = gates[driver[node]];
            Value inputs[8];
            for (size_t i = 0; i < gate.inputs.size(); i++) inputs[i] = gate.sites[i] == site ? forced : self(self, gate.inputs[i]);
            result = evaluate(gate, inputs);
          }
          stamp[node] = id;
          memo[node] = result;
          return result;
        };
        bool detected_here = false;
        for (int c = 0; c < chain_count && !detected_here; c++) {
          int k = high[c];
          if (k < 0 || k >= int(chains[c].cells.size())) continue;
          int cell = chains[c].cells[k].cell, state = cell_state[cell];
          const LibCell &lib = library.cells[cells[cell].lib];
          int parity = chains[c].cells[k].in_parity;
          uint64_t good_one = 0, good_zero = 0;
          for (int t = 0; t < 4; t++) ((flush(t - k + 4 * 65536) ^ parity) ? good_one : good_zero) |= uint64_t(1) << t;
          const Gate &gate = gates[driver[next_node[state]]];
          Value clear_value;
          clear_value.zero = 0;
          clear_value.one = 0;
          bool clear_known_inactive = true, clear_known_active = false;
          if (lib.clear >= 0) {
            Value pin = gate.sites[0] == site ? forced : value(value, gate.inputs[0]);
            uint64_t active = lib.clear_low ? pin.zero : pin.one, inactive = lib.clear_low ? pin.one : pin.zero;
            clear_known_inactive = (inactive & 15) == 15;
            clear_known_active = (active & 15) == 15;
          }
          bool frozen = clock_site[site] && clock_high[c] == k;
          if (frozen && (clear_known_inactive || clear_known_active)) {
            detected_here = true;  // a stuck clock freezes k, or its clear holds it at 0
            break;
          }
          if (frozen) continue;
          if (clock_high[c] == k) continue;  // a side input of k's clock path: the edge is not known
          Value result = value(value, next_node[state]);
          uint64_t wrong = ((result.one & good_zero) | (result.zero & good_one)) & 15;
          if (wrong) detected_here = true;
          // an enable known low in every phase freezes k as well
          int enable_slot = lib.clear >= 0 ? 1 : 0;
          Value enable = value(value, gate.inputs[enable_slot]);
          if ((enable.zero & 15) == 15 && clear_known_inactive) detected_here = true;
        }
        found[index] = detected_here;
      }
    });
  for (auto &thread : pool) thread.join();
  pool.clear();
  next = 0;
  if (strict) chain_detected_strict_ = int(std::count(found.begin(), found.end(), 1));
  }
  int count = 0;
  for (size_t i = 0; i < targets.size(); i++)
    if (found[i]) {
      fault_class[targets[i]] = detected;
      first_pattern[targets[i]] = -2;
      count++;
    }
  (void)port_base;
  fprintf(stderr, "chain test: %d of %zu shift path faults detected, %d with the strict state\n", count, targets.size(),
          chain_detected_strict_);
}

}  // namespace atpg
