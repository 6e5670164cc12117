#include <algorithm>
#include <cstdio>
#include <functional>
#include <set>
#include <thread>
#include <unordered_map>

#include "engine.h"

namespace atpg {

static const uint64_t all = ~uint64_t(0);

// SAT ENCODING
// Every node carries two rails, "is one" and "is zero"; an X source has both false. A gate's rail may
// be true only when a prime implicant of its function (or of the inverse) holds on the input rails, so
// a value the solver claims known is known whatever the X sources hold. A node no X source reaches
// has one variable, its zero rail being the negation. The fault-free copy covers the fan-in of the
// observation points the fault reaches; the faulty copy covers the fault's fan-out cone.
namespace {

struct Rails {
  int one, zero;
};

struct Writer {
  int variables = 1;  // variable 1 is true
  std::vector<std::vector<int>> by_width;
  std::vector<int> clause;
  int fresh() { return ++variables; }
  // literal 1 is true, -1 false
  void add(std::initializer_list<int> literals) {
    clause.assign(literals.begin(), literals.end());
    flush();
  }
  void flush() {
    std::vector<int> kept;
    for (int literal : clause) {
      if (literal == 1) return;
      if (literal != -1) kept.push_back(literal);
    }
    std::sort(kept.begin(), kept.end());
    kept.erase(std::unique(kept.begin(), kept.end()), kept.end());
    if (kept.empty()) kept.push_back(-1);
    for (size_t i = 1; i < kept.size(); i++)
      if (kept[i] == -kept[i - 1]) return;
    for (int literal : kept)
      if (std::binary_search(kept.begin(), kept.end(), -literal)) return;
    if (by_width.size() <= kept.size()) by_width.resize(kept.size() + 1);
    by_width[kept.size()].insert(by_width[kept.size()].end(), kept.begin(), kept.end());
  }
};

thread_local std::vector<int> forward_stamp, backward_stamp, gate_stamp;
thread_local std::vector<Rails> good_rails, faulty_rails;
thread_local std::vector<uint8_t> unknown_stamp;
thread_local int stamp = 0;

}  // namespace

// constant folding: a prime whose rails are all true fixes the output; constant inputs with no such
// prime leave it X. Buffers and inverters take their input's rails.
static bool fold(const Table &table, const std::vector<Rails> &inputs, Rails &out) {
  if (table.inputs == 1 && table.truth == 2) {
    out = inputs[0];
    return true;
  }
  if (table.inputs == 1 && table.truth == 1) {
    out = {inputs[0].zero, inputs[0].one};
    return true;
  }
  for (int polarity = 1; polarity >= 0; polarity--)
    for (auto &prime : polarity ? table.ones : table.zeros) {
      bool holds = true;
      for (int i = 0; i < table.inputs && holds; i++)
        if (prime.first >> i & 1) holds = ((prime.second >> i & 1) ? inputs[i].one : inputs[i].zero) == 1;
      if (holds) {
        out = polarity ? Rails{1, -1} : Rails{-1, 1};
        return true;
      }
    }
  for (auto &input : inputs)
    if ((input.one != 1 && input.one != -1) || (input.zero != 1 && input.zero != -1)) return false;
  out = {-1, -1};
  return true;
}

static void encode(Writer &writer, const Table &table, Rails out, const std::vector<Rails> &inputs, bool may_be_x) {
  for (int polarity = 1; polarity >= 0; polarity--) {
    int rail = polarity ? out.one : out.zero;
    if (rail == -1) continue;
    const auto &primes = polarity ? table.ones : table.zeros;
    std::vector<int> choices{-rail};
    bool always = false;
    for (auto &prime : primes) {
      std::vector<int> literals;
      bool possible = true;
      for (int i = 0; i < table.inputs; i++) {
        if (!(prime.first >> i & 1)) continue;
        int literal = (prime.second >> i & 1) ? inputs[i].one : inputs[i].zero;
        if (literal == -1) possible = false;
        else if (literal != 1) literals.push_back(literal);
      }
      if (!possible) continue;
      if (literals.empty()) {
        always = true;
        break;
      }
      if (literals.size() == 1) {
        choices.push_back(literals[0]);
      } else {
        int term = writer.fresh();
        for (int literal : literals) writer.add({-term, literal});
        choices.push_back(term);
      }
    }
    if (always) continue;
    writer.clause = choices;
    writer.flush();
  }
  if (may_be_x) writer.add({-out.one, -out.zero});
}

int Engine::cnf(int fault, int mode, std::vector<int> &out) const {
  out.clear();
  if (int(forward_stamp.size()) != node_count) {
    forward_stamp.assign(node_count, 0);
    backward_stamp.assign(node_count, 0);
    unknown_stamp.assign(node_count, 0);
    good_rails.assign(node_count, {0, 0});
    faulty_rails.assign(node_count, {0, 0});
    gate_stamp.assign(gates.size(), 0);
  }
  int id = ++stamp;
  int representative = representatives[fault];
  int site = representative / 2, value = representative & 1;
  const Site &record = sites[site];
  auto observation = [&](int node) { return observed[node] == 1 || ((mode & 3) == 2 && observed[node] == 2); };

  // fan-out cone
  std::vector<int> cone;
  std::vector<int> work;
  auto reach = [&](int g) {
    if (gate_stamp[g] == id) return;
    gate_stamp[g] = id;
    cone.push_back(g);
    int node = gates[g].output;
    if (forward_stamp[node] != id) {
      forward_stamp[node] = id;
      work.push_back(node);
    }
  };
  if (record.stem >= 0) {
    forward_stamp[record.stem] = id;
    work.push_back(record.stem);
  }
  for (auto &branch : record.branches) reach(branch.first);
  std::vector<int> observations;
  while (!work.empty()) {
    int node = work.back();
    work.pop_back();
    if (observation(node)) observations.push_back(node);
    for (int reader : readers[node]) reach(reader);
  }
  if (observations.empty()) {
    out.push_back(-2);
    return 0;
  }
  // a restricted problem looks only at the observation points closest to the fault
  bool restricted = mode & 4;
  mode &= 3;
  std::sort(observations.begin(), observations.end(), [&](int a, int b) {
    return std::make_pair(level[driver[a]], a) < std::make_pair(level[driver[b]], b);
  });
  if (restricted && observations.size() > 8) observations.resize(8);

  // fan-in of the observation points
  std::vector<int> nodes;
  for (int node : observations)
    if (backward_stamp[node] != id) {
      backward_stamp[node] = id;
      work.push_back(node);
    }
  while (!work.empty()) {
    int node = work.back();
    work.pop_back();
    nodes.push_back(node);
    if (driver[node] < 0) continue;
    for (int input : gates[driver[node]].inputs)
      if (backward_stamp[input] != id) {
        backward_stamp[input] = id;
        work.push_back(input);
      }
  }
  if (int(nodes.size()) > cone_limit) {
    out.push_back(-1);
    return 0;
  }
  std::vector<int> good_gates;
  for (int node : nodes)
    if (driver[node] >= 0) good_gates.push_back(driver[node]);
  std::sort(good_gates.begin(), good_gates.end(), [&](int a, int b) { return level[a] < level[b]; });

  Writer writer;
  std::vector<std::pair<int, int>> slots;
  auto constant = [](int bit) { return bit ? Rails{1, -1} : Rails{-1, 1}; };
  const Rails unknown{-1, -1};
  // sources
  for (int node : nodes) {
    unknown_stamp[node] = 0;
    if (driver[node] >= 0) continue;
    Rails rails = unknown;
    int slot = -1;
    switch (source[node]) {
      case Source::zero: rails = constant(0); break;
      case Source::one: rails = constant(1); break;
      case Source::input: {
        int index = source_index[node];
        if (fixed_input[index] >= 0 && (mode != 1 || index == scan_enable_input)) rails = constant(fixed_input[index]);
        else slot = index;
        break;
      }
      case Source::state: {
        int state = source_index[node];
        if (slot_of_state_[state] >= 0) slot = slot_of_state_[state];
        else if (state_constant[state] >= 0) rails = constant(state_constant[state]);
        break;
      }
      case Source::memory:
        if (mode == 2) slot = -2;
        break;
      default: break;
    }
    if (slot != -1) {
      int variable = writer.fresh();
      rails = {variable, -variable};
      if (slot >= 0) slots.emplace_back(slot, variable);
    }
    if (rails.one == -1 && rails.zero == -1) unknown_stamp[node] = 1;
    good_rails[node] = rails;
  }
  // fault-free copy
  std::vector<Rails> inputs;
  for (int g : good_gates) {
    const Gate &gate = gates[g];
    bool may_be_x = false;
    inputs.clear();
    for (int input : gate.inputs) {
      inputs.push_back(good_rails[input]);
      if (unknown_stamp[input]) may_be_x = true;
    }
    unknown_stamp[gate.output] = may_be_x;
    Rails rails;
    if (fold(tables[gate.table], inputs, rails)) {
      good_rails[gate.output] = rails;
      if (rails.one == -1 && rails.zero == -1) unknown_stamp[gate.output] = 1;
      continue;
    }
    int variable = writer.fresh();
    rails = {variable, -variable};
    if (may_be_x) rails.zero = writer.fresh();
    good_rails[gate.output] = rails;
    encode(writer, tables[gate.table], rails, inputs, may_be_x);
  }
  // faulty copy
  Rails forced = constant(value);
  auto faulty = [&](int node) { return forward_stamp[node] == id ? faulty_rails[node] : good_rails[node]; };
  if (record.stem >= 0) faulty_rails[record.stem] = forced;
  std::sort(cone.begin(), cone.end(), [&](int a, int b) { return level[a] < level[b]; });
  for (int g : cone) {
    const Gate &gate = gates[g];
    if (backward_stamp[gate.output] != id) continue;
    if (record.stem >= 0 && gate.output == record.stem) continue;
    inputs.clear();
    bool same = true;
    for (size_t i = 0; i < gate.inputs.size(); i++) {
      Rails rails = gate.sites[i] == site ? forced : faulty(gate.inputs[i]);
      const Rails &reference = good_rails[gate.inputs[i]];
      if (rails.one != reference.one || rails.zero != reference.zero) same = false;
      inputs.push_back(rails);
    }
    if (same) {
      faulty_rails[gate.output] = good_rails[gate.output];
      continue;
    }
    bool may_be_x = unknown_stamp[gate.output];
    Rails rails;
    if (fold(tables[gate.table], inputs, rails)) {
      faulty_rails[gate.output] = rails;
      continue;
    }
    int variable = writer.fresh();
    rails = {variable, -variable};
    if (may_be_x) rails.zero = writer.fresh();
    faulty_rails[gate.output] = rails;
    encode(writer, tables[gate.table], rails, inputs, may_be_x);
  }
  // miter: some observation point known in both copies and different
  std::vector<int> differences;
  for (int node : observations) {
    Rails good = good_rails[node], bad = faulty(node);
    if (good.one == bad.one && good.zero == bad.zero) continue;
    int first = writer.fresh(), second = writer.fresh();
    writer.add({-first, good.one});
    writer.add({-first, bad.zero});
    writer.add({-second, good.zero});
    writer.add({-second, bad.one});
    differences.push_back(first);
    differences.push_back(second);
  }
  if (differences.empty()) {
    out.assign(1, 0);
    return 0;
  }
  writer.clause = differences;
  writer.flush();
  writer.add({1});

  out.push_back(writer.variables);
  out.push_back(int(slots.size()));
  for (auto &slot : slots) {
    out.push_back(slot.first);
    out.push_back(slot.second);
  }
  for (size_t width = 1; width < writer.by_width.size(); width++) {
    if (writer.by_width[width].empty()) continue;
    out.push_back(int(width));
    out.push_back(int(writer.by_width[width].size() / width));
    out.insert(out.end(), writer.by_width[width].begin(), writer.by_width[width].end());
  }
  out.push_back(0);
  return int(out.size());
}

// SAT PATTERNS
// Cubes are merged first fit into the round's patterns where no care bit conflicts; a cube holds a
// value for every input of its fault's cone, so the detection stands whatever fills the rest.
// A SAT model sets every input of the cone. The cube keeps only the inputs that justify one detection:
// from an observation point where the copies differ, back through one satisfied prime implicant of each
// gate, so ternary simulation with the rest at X still gives the same known values there.
std::vector<std::pair<int, int>> Engine::justify(int fault, const std::vector<std::pair<int, int>> &cube) const {
  int representative = representatives[fault];
  int site = representative / 2;
  const Site &record = sites[site];
  Value forced;
  (representative & 1 ? forced.one : forced.zero) = 1;
  std::vector<int> slot_value(slot_count, -1);
  for (auto &bit : cube) slot_value[bit.first] = bit.second;
  // fan-out cone
  std::unordered_map<int, int> cone;  // node -> 1
  std::vector<int> work, observations;
  if (record.stem >= 0) {
    cone[record.stem] = 1;
    work.push_back(record.stem);
  }
  for (auto &branch : record.branches)
    if (!cone.count(gates[branch.first].output)) {
      cone[gates[branch.first].output] = 1;
      work.push_back(gates[branch.first].output);
    }
  while (!work.empty()) {
    int node = work.back();
    work.pop_back();
    if (observed[node] == 1) observations.push_back(node);
    for (int reader : readers[node])
      if (!cone.count(gates[reader].output)) {
        cone[gates[reader].output] = 1;
        work.push_back(gates[reader].output);
      }
  }
  std::sort(observations.begin(), observations.end(), [&](int a, int b) {
    return std::make_pair(level[driver[a]], a) < std::make_pair(level[driver[b]], b);
  });
  std::unordered_map<int, Value> good_memo, bad_memo;
  std::function<Value(int)> good = [&](int node) -> Value {
    auto found = good_memo.find(node);
    if (found != good_memo.end()) return found->second;
    Value result;
    if (driver[node] < 0) {
      switch (source[node]) {
        case Source::zero: result.zero = 1; break;
        case Source::one: result.one = 1; break;
        case Source::input: {
          int index = source_index[node];
          int bit = fixed_input[index] >= 0 ? fixed_input[index] : slot_value[index];
          if (bit == 0) result.zero = 1;
          if (bit == 1) result.one = 1;
          break;
        }
        case Source::state: {
          int state = source_index[node];
          int bit = slot_of_state_[state] >= 0 ? slot_value[slot_of_state_[state]] : state_constant[state];
          if (bit == 0) result.zero = 1;
          if (bit == 1) result.one = 1;
          break;
        }
        default: break;
      }
    } else {
      const Gate &gate = gates[driver[node]];
      Value inputs[8];
      for (size_t i = 0; i < gate.inputs.size(); i++) inputs[i] = good(gate.inputs[i]);
      result = evaluate(gate, inputs);
    }
    good_memo[node] = result;
    return result;
  };
  std::function<Value(int)> bad = [&](int node) -> Value {
    if (node == record.stem) return forced;
    if (!cone.count(node)) return good(node);
    auto found = bad_memo.find(node);
    if (found != bad_memo.end()) return found->second;
    const Gate &gate = gates[driver[node]];
    Value inputs[8];
    for (size_t i = 0; i < gate.inputs.size(); i++) inputs[i] = gate.sites[i] == site ? forced : bad(gate.inputs[i]);
    Value result = evaluate(gate, inputs);
    bad_memo[node] = result;
    return result;
  };
  int target = -1;
  for (int node : observations) {
    Value g = good(node), b = bad(node);
    if ((g.one & b.zero) || (g.zero & b.one)) {
      target = node;
      break;
    }
  }
  if (target < 0) return cube;
  std::vector<std::pair<int, int>> kept;
  std::set<std::pair<int, int>> visited;  // node, copy
  std::function<void(int, bool, int)> need = [&](int node, bool faulty, int bit) {
    if (faulty && node == record.stem) return;
    if (faulty && !cone.count(node)) faulty = false;
    if (!visited.insert({node, faulty ? 1 : 0}).second) return;
    if (driver[node] < 0) {
      int slot = -1;
      if (source[node] == Source::input && fixed_input[source_index[node]] < 0) slot = source_index[node];
      if (source[node] == Source::state) slot = slot_of_state_[source_index[node]];
      if (slot >= 0) kept.emplace_back(slot, bit);
      return;
    }
    const Gate &gate = gates[driver[node]];
    const Table &table = tables[gate.table];
    Value inputs[8];
    for (size_t i = 0; i < gate.inputs.size(); i++)
      inputs[i] = faulty && gate.sites[i] == site ? forced : (faulty ? bad(gate.inputs[i]) : good(gate.inputs[i]));
    const std::pair<uint8_t, uint8_t> *best = nullptr;
    int best_size = 99;
    for (auto &prime : bit ? table.ones : table.zeros) {
      bool holds = true;
      int size = 0;
      for (int i = 0; i < table.inputs && holds; i++)
        if (prime.first >> i & 1) {
          holds = ((prime.second >> i & 1) ? inputs[i].one : inputs[i].zero) & 1;
          size++;
        }
      if (holds && size < best_size) {
        best = &prime;
        best_size = size;
      }
    }
    if (!best) fail("justification lost its prime implicant");
    for (int i = 0; i < table.inputs; i++)
      if (best->first >> i & 1) {
        if (faulty && gate.sites[i] == site) continue;
        need(gate.inputs[i], faulty, best->second >> i & 1);
      }
  };
  Value g = good(target);
  need(target, false, g.one & 1 ? 1 : 0);
  need(target, true, g.one & 1 ? 0 : 1);
  std::sort(kept.begin(), kept.end());
  kept.erase(std::unique(kept.begin(), kept.end()), kept.end());
  return kept;
}

int Engine::add_cubes(const std::vector<std::vector<std::pair<int, int>>> &full_cubes, const std::vector<int> &targets) {
  std::vector<std::vector<std::pair<int, int>>> cubes(full_cubes.size());
  std::vector<std::thread> pool;
  std::atomic<int> next{0};
  for (int w = 0; w < std::max(1, threads); w++)
    pool.emplace_back([&] {
      while (true) {
        int index = next.fetch_add(1);
        if (index >= int(full_cubes.size())) break;
        cubes[index] = justify(targets[index], full_cubes[index]);
      }
    });
  for (auto &thread : pool) thread.join();
  std::vector<std::vector<int8_t>> care;
  for (auto &cube : cubes) {
    int chosen = -1;
    for (size_t p = 0; p < care.size() && chosen < 0; p++) {
      bool fits = true;
      for (auto &bit : cube)
        if (care[p][bit.first] >= 0 && care[p][bit.first] != bit.second) {
          fits = false;
          break;
        }
      if (fits) chosen = int(p);
    }
    if (chosen < 0) {
      chosen = int(care.size());
      care.emplace_back(slot_count, -1);
    }
    for (auto &bit : cube) care[chosen][bit.first] = int8_t(bit.second);
  }
  int first = int(patterns.size());
  for (size_t p = 0; p < care.size(); p++) {
    uint64_t state = seed * 0x100000001b3ULL + uint64_t(first + p) * 0x9e3779b97f4a7c15ULL;
    Pattern pattern = random_pattern(state);
    for (int slot = 0; slot < slot_count; slot++)
      if (care[p][slot] >= 0) pattern.inputs[slot] = uint8_t(care[p][slot]);
    patterns.push_back(pattern);
  }
  fault_simulate_patterns(first, int(care.size()), true);
  return int(care.size());
}

}  // namespace atpg
