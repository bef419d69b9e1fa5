#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

namespace {

// A ternary value for 64 patterns: a bit set in one is a 1, in zero a 0,
// and in neither an unknown.
struct Value {
    uint64_t one;
    uint64_t zero;
};

bool operator==(const Value& a, const Value& b) { return a.one == b.one && a.zero == b.zero; }
bool operator!=(const Value& a, const Value& b) { return !(a == b); }

enum Op : int32_t { AND = 0, OR = 1, XOR = 2, NOT = 3, ZERO = 4, ONE = 5 };

struct Instruction {
    int32_t op;
    int32_t a;
    int32_t b;
};

struct Function {
    int32_t inputs;
    std::vector<Instruction> code;
};

struct Gate {
    std::vector<int32_t> inputs;
    std::vector<std::pair<int32_t, int32_t>> outputs;  // function, net
    int32_t level = 0;
};

struct Observer {
    std::vector<int32_t> inputs;
    int32_t function;
    int32_t rank;
};

struct Fault {
    int32_t type;  // 0 net, 1 gate input pin, 2 observer input pin
    int32_t site;
    int32_t pin;
    int32_t value;
};

struct Result {
    int64_t detected_pattern = -1;
    int32_t detected_observer = -1;
    int64_t differed_pattern = -1;
    int32_t differed_observer = -1;
};

class Reader {
  public:
    explicit Reader(const char* path) {
        handle_ = std::fopen(path, "rb");
        if (!handle_) throw std::runtime_error(std::string("cannot open ") + path);
    }
    ~Reader() { std::fclose(handle_); }
    int32_t integer() {
        int32_t value;
        read(&value, sizeof value);
        return value;
    }
    uint64_t word() {
        uint64_t value;
        read(&value, sizeof value);
        return value;
    }
    void read(void* target, size_t size) {
        if (std::fread(target, 1, size, handle_) != size) throw std::runtime_error("model file ends early");
    }

  private:
    FILE* handle_;
};

struct Model {
    int32_t nets = 0;
    std::vector<Function> functions;
    std::vector<Gate> gates;
    std::vector<Observer> observers;
    std::vector<int32_t> sources;
    std::vector<std::vector<Value>> words;  // source values of each word
    std::vector<uint64_t> masks;            // patterns present in each word
    std::vector<Fault> faults;
    std::vector<std::vector<int32_t>> gate_readers;
    std::vector<std::vector<int32_t>> observer_readers;
    int32_t levels = 0;
};

Value evaluate(const Function& function, const Value* inputs, uint64_t mask) {
    Value registers[64];
    int32_t count = function.inputs;
    for (int32_t index = 0; index < count; ++index) registers[index] = inputs[index];
    for (const Instruction& step : function.code) {
        const Value& a = registers[step.a];
        const Value& b = registers[step.b];
        Value& out = registers[count++];
        switch (step.op) {
            case AND: out = {a.one & b.one, a.zero | b.zero}; break;
            case OR: out = {a.one | b.one, a.zero & b.zero}; break;
            case XOR: out = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)}; break;
            case NOT: out = {a.zero, a.one}; break;
            case ZERO: out = {0, mask}; break;
            case ONE: out = {mask, 0}; break;
            default: throw std::runtime_error("unknown instruction");
        }
    }
    return registers[count - 1];
}

void read_functions(Reader& reader, Model& model) {
    int32_t functions = reader.integer();
    for (int32_t index = 0; index < functions; ++index) {
        Function function;
        function.inputs = reader.integer();
        int32_t length = reader.integer();
        if (length < 1 || function.inputs + length > 64) throw std::runtime_error("bad function length");
        for (int32_t step = 0; step < length; ++step) {
            Instruction instruction;
            instruction.op = reader.integer();
            instruction.a = reader.integer();
            instruction.b = reader.integer();
            function.code.push_back(instruction);
        }
        model.functions.push_back(function);
    }
}

Model load(const char* path) {
    Reader reader(path);
    char magic[8];
    reader.read(magic, 8);
    if (std::memcmp(magic, "FSIM0001", 8) != 0) throw std::runtime_error("not a fault simulation model");
    Model model;
    model.nets = reader.integer();
    read_functions(reader, model);
    int32_t gates = reader.integer();
    model.gates.resize(gates);
    for (Gate& gate : model.gates) {
        int32_t inputs = reader.integer();
        int32_t outputs = reader.integer();
        for (int32_t index = 0; index < inputs; ++index) gate.inputs.push_back(reader.integer());
        for (int32_t index = 0; index < outputs; ++index) {
            int32_t function = reader.integer();
            int32_t net = reader.integer();
            gate.outputs.emplace_back(function, net);
        }
    }
    int32_t observers = reader.integer();
    model.observers.resize(observers);
    for (Observer& observer : model.observers) {
        int32_t inputs = reader.integer();
        for (int32_t index = 0; index < inputs; ++index) observer.inputs.push_back(reader.integer());
        observer.function = reader.integer();
        observer.rank = reader.integer();
    }
    int32_t sources = reader.integer();
    for (int32_t index = 0; index < sources; ++index) model.sources.push_back(reader.integer());
    int32_t words = reader.integer();
    for (int32_t word = 0; word < words; ++word) {
        model.masks.push_back(reader.word());
        std::vector<Value> values(sources);
        for (Value& value : values) {
            value.one = reader.word();
            value.zero = reader.word();
        }
        model.words.push_back(std::move(values));
    }
    int32_t faults = reader.integer();
    model.faults.resize(faults);
    for (Fault& fault : model.faults) {
        fault.type = reader.integer();
        fault.site = reader.integer();
        fault.pin = reader.integer();
        fault.value = reader.integer();
    }
    int32_t check = reader.integer();
    if (check != 0x600d) throw std::runtime_error("model file has a bad end mark");

    // Readers of every net, and levels for the event queue
    model.gate_readers.resize(model.nets);
    model.observer_readers.resize(model.nets);
    std::vector<int32_t> driver_level(model.nets, 0);
    for (int32_t index = 0; index < gates; ++index) {
        Gate& gate = model.gates[index];
        int32_t level = 0;
        for (int32_t net : gate.inputs) {
            if (net < 0 || net >= model.nets) throw std::runtime_error("net out of range");
            model.gate_readers[net].push_back(index);
            level = std::max(level, driver_level[net]);
        }
        gate.level = level;
        for (auto& output : gate.outputs) driver_level[output.second] = level + 1;
        model.levels = std::max(model.levels, level + 1);
    }
    for (int32_t index = 0; index < observers; ++index)
        for (int32_t net : model.observers[index].inputs) model.observer_readers[net].push_back(index);
    for (auto& list : model.gate_readers) {
        std::sort(list.begin(), list.end());
        list.erase(std::unique(list.begin(), list.end()), list.end());
    }
    for (auto& list : model.observer_readers) {
        std::sort(list.begin(), list.end());
        list.erase(std::unique(list.begin(), list.end()), list.end());
    }
    return model;
}

// GOOD MACHINE
void good_machine(const Model& model, int32_t word, std::vector<Value>& values, std::vector<Value>& captured) {
    uint64_t mask = model.masks[word];
    std::fill(values.begin(), values.end(), Value{0, 0});
    for (size_t index = 0; index < model.sources.size(); ++index) values[model.sources[index]] = model.words[word][index];
    Value inputs[64];
    for (const Gate& gate : model.gates) {
        for (size_t pin = 0; pin < gate.inputs.size(); ++pin) inputs[pin] = values[gate.inputs[pin]];
        for (const auto& output : gate.outputs)
            values[output.second] = evaluate(model.functions[output.first], inputs, mask);
    }
    captured.resize(model.observers.size());
    for (size_t index = 0; index < model.observers.size(); ++index) {
        const Observer& observer = model.observers[index];
        for (size_t pin = 0; pin < observer.inputs.size(); ++pin) inputs[pin] = values[observer.inputs[pin]];
        captured[index] = evaluate(model.functions[observer.function], inputs, mask);
    }
}

// FAULTY MACHINE
class Propagator {
  public:
    Propagator(const Model& model) : model_(model), faulty_(model.nets), touched_(model.nets, 0),
                                     queued_(model.gates.size(), 0), buckets_(model.levels + 1) {}

    void start(const std::vector<Value>* good, const std::vector<Value>* captured, uint64_t mask) {
        good_ = good;
        captured_ = captured;
        mask_ = mask;
        std::copy(good->begin(), good->end(), faulty_.begin());
    }

    // Simulates one fault on the word; returns the patterns where a captured
    // value differs with both known, and those where the faulty one is unknown.
    void run(const Fault& fault, uint64_t& detected, uint64_t& differed, int32_t& detected_observer,
             int32_t& differed_observer) {
        detected = 0;
        differed = 0;
        detected_observer = -1;
        differed_observer = -1;
        detected_rank_ = differed_rank_ = INT32_MAX;
        Value stuck = fault.value ? Value{mask_, 0} : Value{0, mask_};
        lowest_ = model_.levels + 1;
        highest_ = -1;
        if (fault.type == 0) {
            if ((*good_)[fault.site] == stuck) return;
            set(fault.site, stuck);
        } else if (fault.type == 1) {
            evaluate_gate(fault.site, fault.pin, stuck);
        } else {
            observe(fault.site, fault.pin, stuck, detected, differed, detected_observer, differed_observer);
        }
        for (int32_t level = lowest_; level <= highest_; ++level) {
            auto& bucket = buckets_[level];
            for (size_t index = 0; index < bucket.size(); ++index) {
                int32_t gate = bucket[index];
                queued_[gate] = 0;
                evaluate_gate(gate, -1, stuck);
            }
            bucket.clear();
        }
        for (int32_t observer : observers_) {
            observe(observer, -1, stuck, detected, differed, detected_observer, differed_observer);
            observed_[observer] = 0;
        }
        observers_.clear();
        for (int32_t net : changed_) {
            faulty_[net] = (*good_)[net];
            touched_[net] = 0;
        }
        changed_.clear();
    }

  private:
    void set(int32_t net, const Value& value) {
        if (!touched_[net]) {
            touched_[net] = 1;
            changed_.push_back(net);
        }
        faulty_[net] = value;
        for (int32_t gate : model_.gate_readers[net]) {
            if (!queued_[gate]) {
                queued_[gate] = 1;
                int32_t level = model_.gates[gate].level;
                buckets_[level].push_back(gate);
                lowest_ = std::min(lowest_, level);
                highest_ = std::max(highest_, level);
            }
        }
        for (int32_t observer : model_.observer_readers[net]) {
            if (observed_.size() < model_.observers.size()) observed_.assign(model_.observers.size(), 0);
            if (!observed_[observer]) {
                observed_[observer] = 1;
                observers_.push_back(observer);
            }
        }
    }

    void evaluate_gate(int32_t index, int32_t forced_pin, const Value& stuck) {
        const Gate& gate = model_.gates[index];
        Value inputs[64];
        for (size_t pin = 0; pin < gate.inputs.size(); ++pin)
            inputs[pin] = static_cast<int32_t>(pin) == forced_pin ? stuck : faulty_[gate.inputs[pin]];
        for (const auto& output : gate.outputs) {
            Value value = evaluate(model_.functions[output.first], inputs, mask_);
            // A net stuck at its fault site keeps its stuck value.
            if (value != faulty_[output.second] && !(stem_ >= 0 && output.second == stem_)) set(output.second, value);
        }
    }

    void observe(int32_t index, int32_t forced_pin, const Value& stuck, uint64_t& detected, uint64_t& differed,
                 int32_t& detected_observer, int32_t& differed_observer) {
        const Observer& observer = model_.observers[index];
        Value inputs[64];
        for (size_t pin = 0; pin < observer.inputs.size(); ++pin)
            inputs[pin] = static_cast<int32_t>(pin) == forced_pin ? stuck : faulty_[observer.inputs[pin]];
        Value value = evaluate(model_.functions[observer.function], inputs, mask_);
        const Value& good = (*captured_)[index];
        uint64_t hard = (good.one & value.zero) | (good.zero & value.one);
        uint64_t soft = hard | ((good.one | good.zero) & ~(value.one | value.zero));
        record(hard, index, detected, detected_observer, detected_rank_);
        record(soft, index, differed, differed_observer, differed_rank_);
    }

    void record(uint64_t bits, int32_t index, uint64_t& total, int32_t& first_observer, int32_t& first_rank) {
        if (!bits) return;
        uint64_t lowest = bits & (~bits + 1);
        uint64_t current = total & (~total + 1);
        int32_t rank = model_.observers[index].rank;
        if (!total || lowest < current || (lowest == current && rank < first_rank)) {
            first_observer = index;
            first_rank = rank;
        }
        total |= bits;
    }

  public:
    int32_t stem_ = -1;

  private:
    const Model& model_;
    const std::vector<Value>* good_ = nullptr;
    const std::vector<Value>* captured_ = nullptr;
    uint64_t mask_ = 0;
    std::vector<Value> faulty_;
    std::vector<char> touched_;
    std::vector<int32_t> changed_;
    std::vector<char> queued_;
    std::vector<std::vector<int32_t>> buckets_;
    std::vector<char> observed_;
    std::vector<int32_t> observers_;
    int32_t lowest_ = 0;
    int32_t highest_ = -1;
    int32_t detected_rank_ = INT32_MAX;
    int32_t differed_rank_ = INT32_MAX;
};

int lowest_bit(uint64_t bits) { return __builtin_ctzll(bits); }

void simulate(const Model& model, std::vector<Result>& results, int threads) {
    std::vector<Value> good(model.nets);
    std::vector<Value> captured;
    std::vector<Propagator> propagators;
    for (int thread = 0; thread < threads; ++thread) propagators.emplace_back(model);
    for (size_t word = 0; word < model.words.size(); ++word) {
        good_machine(model, static_cast<int32_t>(word), good, captured);
        auto work = [&](int thread) {
            Propagator& propagator = propagators[thread];
            propagator.start(&good, &captured, model.masks[word]);
            for (size_t index = thread; index < model.faults.size(); index += threads) {
                Result& result = results[index];
                if (result.detected_pattern >= 0) continue;
                const Fault& fault = model.faults[index];
                propagator.stem_ = fault.type == 0 ? fault.site : -1;
                uint64_t detected, differed;
                int32_t detected_observer, differed_observer;
                propagator.run(fault, detected, differed, detected_observer, differed_observer);
                if (differed && result.differed_pattern < 0) {
                    result.differed_pattern = static_cast<int64_t>(word) * 64 + lowest_bit(differed);
                    result.differed_observer = differed_observer;
                }
                if (detected) {
                    result.detected_pattern = static_cast<int64_t>(word) * 64 + lowest_bit(detected);
                    result.detected_observer = detected_observer;
                }
            }
        };
        std::vector<std::thread> pool;
        for (int thread = 1; thread < threads; ++thread) pool.emplace_back(work, thread);
        work(0);
        for (auto& thread : pool) thread.join();
    }
}

void write_good(const Model& model, const char* path) {
    FILE* handle = std::fopen(path, "wb");
    if (!handle) throw std::runtime_error(std::string("cannot write ") + path);
    std::vector<Value> good(model.nets);
    std::vector<Value> captured;
    for (size_t word = 0; word < model.words.size(); ++word) {
        good_machine(model, static_cast<int32_t>(word), good, captured);
        for (const Value& value : captured) {
            std::fwrite(&value.one, sizeof value.one, 1, handle);
            std::fwrite(&value.zero, sizeof value.zero, 1, handle);
        }
    }
    std::fclose(handle);
}


// SHIFT MODE
// Faults on the scan enable make flops take their data input while
// shifting. The flush pattern is shifted in from unknown and out again, one
// fault in each lane of a word. Values along a chain are kept in scan_in
// polarity, so shifting only moves them.
struct ChainCell {
    int32_t observer;
    int32_t output_polarity;
    int32_t input_polarity;
};

struct ShiftModel {
    Model base;
    std::vector<int32_t> output_nets;    // output net of each chain flop
    std::vector<int32_t> enable_pins;    // scan enable pin of each chain flop
    std::vector<int32_t> scan_pins;      // scan input pin of each chain flop
    std::vector<int32_t> drivers;        // gate driving each net, or -1
    std::vector<std::vector<ChainCell>> chains;
    std::vector<std::string> loads;      // scan_in bits of each chain, padded to the longest
    int32_t longest = 0;
    std::vector<std::vector<std::pair<int32_t, int32_t>>> faults;  // (flop, scan enable: 0, or 2 for unknown)
    std::vector<std::pair<int32_t, int32_t>> place;                  // chain and position of each flop
    std::vector<std::vector<Value>> good;                            // scan_out of each chain and cycle
};

struct ShiftResult {
    int32_t cycle = -1;
    int32_t chain = -1;
    int32_t bit = -1;
};

Value flip(const Value& value, int32_t polarity) { return polarity ? Value{value.zero, value.one} : value; }

ShiftModel load_shift(const char* path) {
    Reader reader(path);
    char magic[8];
    reader.read(magic, 8);
    if (std::memcmp(magic, "FSIM0002", 8) != 0) throw std::runtime_error("not a shift model");
    ShiftModel shift;
    Model& model = shift.base;
    model.nets = reader.integer();
    read_functions(reader, model);
    model.gates.resize(reader.integer());
    shift.drivers.assign(model.nets, -1);
    for (size_t index = 0; index < model.gates.size(); ++index) {
        Gate& gate = model.gates[index];
        int32_t inputs = reader.integer();
        int32_t outputs = reader.integer();
        for (int32_t pin = 0; pin < inputs; ++pin) gate.inputs.push_back(reader.integer());
        for (int32_t output = 0; output < outputs; ++output) {
            int32_t function = reader.integer();
            int32_t net = reader.integer();
            gate.outputs.emplace_back(function, net);
            shift.drivers[net] = static_cast<int32_t>(index);
        }
    }
    model.observers.resize(reader.integer());
    for (Observer& observer : model.observers) {
        int32_t inputs = reader.integer();
        for (int32_t pin = 0; pin < inputs; ++pin) observer.inputs.push_back(reader.integer());
        observer.function = reader.integer();
        shift.enable_pins.push_back(reader.integer());
        shift.scan_pins.push_back(reader.integer());
        shift.output_nets.push_back(reader.integer());
    }
    int32_t sources = reader.integer();
    for (int32_t index = 0; index < sources; ++index) model.sources.push_back(reader.integer());
    std::vector<Value> values(sources);
    for (Value& value : values) {
        value.one = reader.word();
        value.zero = reader.word();
    }
    model.words.push_back(values);
    shift.longest = reader.integer();
    shift.chains.resize(reader.integer());
    shift.place.assign(model.observers.size(), {-1, -1});
    for (size_t chain = 0; chain < shift.chains.size(); ++chain) {
        int32_t length = reader.integer();
        for (int32_t position = 0; position < length; ++position) {
            ChainCell cell;
            cell.observer = reader.integer();
            cell.output_polarity = reader.integer();
            cell.input_polarity = reader.integer();
            shift.place[cell.observer] = {static_cast<int32_t>(chain), position};
            shift.chains[chain].push_back(cell);
        }
        std::string bits(shift.longest, 'X');
        reader.read(&bits[0], shift.longest);
        shift.loads.push_back(bits);
    }
    shift.faults.resize(reader.integer());
    for (auto& fault : shift.faults) {
        int32_t count = reader.integer();
        for (int32_t index = 0; index < count; ++index) {
            int32_t observer = reader.integer();
            int32_t enable = reader.integer();
            if (observer < 0 || observer >= static_cast<int32_t>(model.observers.size()))
                throw std::runtime_error("shift fault names no flop");
            fault.emplace_back(observer, enable);
        }
    }
    if (reader.integer() != 0x600d) throw std::runtime_error("shift model has a bad end mark");
    return shift;
}

// Gates in the fan-in of the flops' inputs, in order.
std::vector<int32_t> cone(const ShiftModel& shift, const std::vector<int32_t>& flops) {
    const Model& model = shift.base;
    std::vector<char> seen(model.gates.size(), 0);
    std::vector<int32_t> pending;
    for (int32_t flop : flops)
        for (int32_t net : model.observers[flop].inputs)
            if (shift.drivers[net] >= 0) pending.push_back(shift.drivers[net]);
    while (!pending.empty()) {
        int32_t gate = pending.back();
        pending.pop_back();
        if (seen[gate]) continue;
        seen[gate] = 1;
        for (int32_t net : model.gates[gate].inputs)
            if (shift.drivers[net] >= 0 && !seen[shift.drivers[net]]) pending.push_back(shift.drivers[net]);
    }
    std::vector<int32_t> gates;
    for (size_t gate = 0; gate < seen.size(); ++gate)
        if (seen[gate]) gates.push_back(static_cast<int32_t>(gate));
    return gates;
}

Value bit_value(char bit, uint64_t mask) {
    return bit == '1' ? Value{mask, 0} : bit == '0' ? Value{0, mask} : Value{0, 0};
}

// Lane l carries fault first + l; with no faults the good machine's
// scan_out values are recorded instead.
void shift_word(ShiftModel& shift, size_t first, size_t count, std::vector<ShiftResult>& results) {
    const Model& model = shift.base;
    bool good_run = count == 0;
    uint64_t mask = good_run ? 1 : count >= 64 ? ~0ULL : ((1ULL << count) - 1);
    std::vector<int32_t> affected;
    std::vector<Value> enable(model.observers.size(), Value{mask, 0});
    for (size_t lane = 0; lane < count; ++lane) {
        for (auto& entry : shift.faults[first + lane]) {
            uint64_t bit = 1ULL << lane;
            Value& value = enable[entry.first];
            if (value == Value{mask, 0}) affected.push_back(entry.first);
            value.one &= ~bit;
            if (entry.second == 0) value.zero |= bit;
        }
    }
    std::sort(affected.begin(), affected.end());
    affected.erase(std::unique(affected.begin(), affected.end()), affected.end());
    std::vector<int32_t> gates = cone(shift, affected);

    std::vector<Value> values(model.nets, Value{0, 0});
    for (size_t index = 0; index < model.sources.size(); ++index) {
        const Value& value = model.words[0][index];
        values[model.sources[index]] = {value.one ? mask : 0, value.zero ? mask : 0};
    }
    std::vector<std::vector<Value>> state(shift.chains.size());
    for (size_t chain = 0; chain < shift.chains.size(); ++chain)
        state[chain].assign(shift.chains[chain].size(), Value{0, 0});
    if (good_run) shift.good.assign(shift.chains.size(), {});
    std::vector<Value> next(affected.size());
    Value inputs[64];
    int32_t cycles = 2 * shift.longest;
    for (int32_t cycle = 0; cycle < cycles; ++cycle) {
        // Flop outputs, then the data cones of the affected flops
        for (size_t chain = 0; chain < shift.chains.size() && !gates.empty(); ++chain)
            for (size_t position = 0; position < shift.chains[chain].size(); ++position) {
                const ChainCell& cell = shift.chains[chain][position];
                values[shift.output_nets[cell.observer]] = flip(state[chain][position], cell.output_polarity);
            }
        for (int32_t gate_index : gates) {
            const Gate& gate = model.gates[gate_index];
            for (size_t pin = 0; pin < gate.inputs.size(); ++pin) inputs[pin] = values[gate.inputs[pin]];
            for (const auto& output : gate.outputs)
                values[output.second] = evaluate(model.functions[output.first], inputs, mask);
        }
        for (size_t index = 0; index < affected.size(); ++index) {
            int32_t flop = affected[index];
            auto place = shift.place[flop];
            const ChainCell& cell = shift.chains[place.first][place.second];
            const Observer& observer = model.observers[flop];
            Value shifted = place.second == 0
                                ? bit_value(cycle < shift.longest ? shift.loads[place.first][cycle] : 'X', mask)
                                : state[place.first][place.second - 1];
            for (size_t pin = 0; pin < observer.inputs.size(); ++pin) {
                int32_t number = static_cast<int32_t>(pin);
                if (number == shift.enable_pins[flop]) inputs[pin] = enable[flop];
                else if (number == shift.scan_pins[flop]) inputs[pin] = flip(shifted, cell.input_polarity);
                else inputs[pin] = values[observer.inputs[pin]];
            }
            next[index] = flip(evaluate(model.functions[observer.function], inputs, mask), cell.output_polarity);
        }

        // What leaves each chain in the unload window, then the shift
        for (size_t chain = 0; chain < shift.chains.size(); ++chain) {
            int32_t length = static_cast<int32_t>(shift.chains[chain].size());
            const Value out = state[chain][length - 1];
            int32_t bit = cycle - shift.longest;
            if (good_run) {
                shift.good[chain].push_back(out);
            } else if (bit >= 0 && bit < length) {
                // The good machine ran in lane 0 alone.
                const Value& good = shift.good[chain][cycle];
                uint64_t one = good.one ? mask : 0;
                uint64_t zero = good.zero ? mask : 0;
                uint64_t differ = ((one & out.zero) | (zero & out.one)) & mask;
                while (differ) {
                    int lane = __builtin_ctzll(differ);
                    differ &= differ - 1;
                    ShiftResult& result = results[first + lane];
                    if (result.cycle < 0) result = {cycle, static_cast<int32_t>(chain), bit};
                }
            }
            for (int32_t position = length - 1; position > 0; --position)
                state[chain][position] = state[chain][position - 1];
            state[chain][0] = bit_value(cycle < shift.longest ? shift.loads[chain][cycle] : 'X', mask);
        }
        for (size_t index = 0; index < affected.size(); ++index) {
            auto place = shift.place[affected[index]];
            state[place.first][place.second] = next[index];
        }
    }
}

void simulate_shift(ShiftModel& shift, std::vector<ShiftResult>& results, int threads) {
    shift_word(shift, 0, 0, results);
    size_t words = (shift.faults.size() + 63) / 64;
    auto work = [&](int thread) {
        for (size_t word = thread; word < words; word += threads) {
            size_t first = word * 64;
            shift_word(shift, first, std::min<size_t>(64, shift.faults.size() - first), results);
        }
    };
    std::vector<std::thread> pool;
    for (int thread = 1; thread < threads; ++thread) pool.emplace_back(work, thread);
    work(0);
    for (auto& thread : pool) thread.join();
}

}  // namespace

int main(int argc, char** argv) {
    std::string mode = argc > 1 ? argv[1] : "";
    if (!((mode == "capture" && argc >= 5) || (mode == "shift" && argc >= 4))) {
        std::fprintf(stderr, "usage: fault_sim capture MODEL RESULTS GOOD [THREADS]\n"
                             "       fault_sim shift MODEL RESULTS [THREADS]\n");
        return 2;
    }
    try {
        if (mode == "capture") {
            Model model = load(argv[2]);
            int threads = argc > 5 ? std::max(1, std::atoi(argv[5])) : 1;
            write_good(model, argv[4]);
            std::vector<Result> results(model.faults.size());
            simulate(model, results, threads);
            FILE* handle = std::fopen(argv[3], "w");
            if (!handle) throw std::runtime_error(std::string("cannot write ") + argv[3]);
            for (const Result& result : results)
                std::fprintf(handle, "%lld %d %lld %d\n", static_cast<long long>(result.detected_pattern),
                             result.detected_observer, static_cast<long long>(result.differed_pattern),
                             result.differed_observer);
            std::fprintf(handle, "end %zu\n", results.size());
            std::fclose(handle);
        } else {
            ShiftModel shift = load_shift(argv[2]);
            int threads = argc > 4 ? std::max(1, std::atoi(argv[4])) : 1;
            std::vector<ShiftResult> results(shift.faults.size());
            simulate_shift(shift, results, threads);
            FILE* handle = std::fopen(argv[3], "w");
            if (!handle) throw std::runtime_error(std::string("cannot write ") + argv[3]);
            for (const ShiftResult& result : results)
                std::fprintf(handle, "%d %d %d\n", result.cycle, result.chain, result.bit);
            std::fprintf(handle, "end %zu\n", results.size());
            std::fclose(handle);
        }
    } catch (const std::exception& error) {
        std::fprintf(stderr, "fault_sim: %s\n", error.what());
        return 2;
    }
    return 0;
}
