package thp_retri_pkg;

    typedef enum logic [3:0] {
        OP_IDLE,
        OP_PIVOT,
        OP_NORM,
        OP_PHASE,
        OP_ROOT,
        OP_RATIO,
        OP_FACTOR,
        OP_UNIT,
        OP_VECTOR,
        OP_VECTOR_PHASE,
        OP_TRIAL,
        OP_FEEDBACK,
        OP_DOT,
        OP_UPDATE,
        OP_SORT,
        OP_LOAD
    } opcode_t;

    typedef enum logic [2:0] {
        WIDTH_12,
        WIDTH_14,
        WIDTH_16,
        WIDTH_17,
        WIDTH_18,
        WIDTH_RAW
    } width_t;

    // row is absolute; unit 0 owns the even rows and unit 1 the odd rows
    typedef struct packed {
        opcode_t    opcode;
        logic [1:0] row;
        logic [1:0] column;
        logic       first;
        logic       last;
        logic       pair;
    } mac_op_t;

    typedef struct packed {
        logic       context_id;
        opcode_t    opcode;
        logic [1:0] step;
        logic [1:0] row;
        logic [1:0] column;
        logic       last;
    } mac_tag_t;

endpackage
