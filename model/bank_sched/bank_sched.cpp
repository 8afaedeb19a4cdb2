// Grant rule of top_bank_sched
#include "bank_sched.h"

void BankSchedule::init(int banks, int wait_limit, Placement placement)
{
    banks_ = banks;
    wait_limit_ = wait_limit;
    for (int bank = 0; bank < 16; bank++)
        last_served_[bank] = kStages - 1;
    starts_.resize(kPointerSpace);
    for (int pointer = 0; pointer < kPointerSpace; pointer++)
        starts_[pointer] = static_cast<uint8_t>(start_bank(pointer, banks, placement));
}

Grants BankSchedule::decide(const ReadRequest& read, const StageView* stages)
{
    Grants grants;
    for (int bank = 0; bank < banks_; bank++) {
        grants.bank_stage[bank] = -1;
        grants.bank_word[bank] = -1;
    }

    // registers with a word pending in each bank, and which word
    unsigned wanting[16] = {};
    int word_of[kStages][16];
    unsigned aged_mask = 0;
    for (int stage = 0; stage < kStages; stage++) {
        const StageView& view = stages[stage];
        if (!view.valid || view.pending == 0)
            continue;
        int bank = starts_[view.pointer];
        for (int word = 0; word < kWordsPerCell; word++, bank = bank + 1 == banks_ ? 0 : bank + 1) {
            if (view.pending >> word & 1) {
                wanting[bank] |= 1u << stage;
                word_of[stage][bank] = word;
            }
        }
        if (aged(view))
            aged_mask |= 1u << stage;
    }

    // read, unless an aged word waits in one of its banks
    int read_banks = 0;
    if (read.valid) {
        for (int word = 0; word < read.words; word++)
            read_banks |= 1 << ((starts_[read.pointer] + word) % banks_);
        bool blocked = false;
        for (int bank = 0; bank < banks_; bank++)
            blocked = blocked || ((read_banks >> bank & 1) && (wanting[bank] & aged_mask));
        grants.read = !blocked;
        grants.read_blocked = blocked;
    }
    if (!grants.read)
        read_banks = 0;
    grants.read_banks = read_banks;

    // one word write in every other bank, aged registers first, round robin in each class
    for (int bank = 0; bank < banks_; bank++) {
        unsigned candidates = wanting[bank];
        if ((read_banks >> bank & 1) || candidates == 0)
            continue;
        if (candidates & aged_mask)
            candidates &= aged_mask;
        int chosen = last_served_[bank];
        do
            chosen = (chosen + 1) % kStages;
        while (!(candidates >> chosen & 1));
        if (aged_mask >> chosen & 1)
            grants.aged_words++;
        grants.bank_stage[bank] = chosen;
        grants.bank_word[bank] = word_of[chosen][bank];
        last_served_[bank] = chosen;
    }
    return grants;
}
