ECO 2 registers
===============

These are the registers of the top that ECO 2 adds, removes or changes, by the names that synthesis keeps from the RTL (the netlist adds a suffix of its own after the bit index). Every other register of both grades keeps its name, its function and its clock. No clock gate stands in front of any register below, so no gate enable changes.

.. list-table:: Changed
   :header-rows: 1

   * - Register
     - Bits
     - Reason
   * - ``status_fields[33:26]``
     - 8
     - ``config_rejects`` field, now the count itself: adds the decoder's increment, saturates at 255, restarts from the increment at ``status_take`` and clears at reset
   * - ``status_fields[41:34]``
     - 8
     - ``unknown_opcodes`` field, as above
   * - ``status_fields[49:42]``
     - 8
     - ``write_rejects`` field, as above
   * - ``status_fields[57:50]``
     - 8
     - ``xin_drops`` field, as above with exchange in's ``block_drops`` (0 to 2) as the increment
   * - ``status_fields[65:58]``
     - 8
     - ``start_rejects`` field, as above
   * - ``status_fields[73:66]``
     - 8
     - ``format_errors`` field, as above

.. list-table:: Removed
   :header-rows: 1

   * - Register
     - Bits
     - Reason
   * - ``u_request.u_decoder.config_rejects[7:0]``
     - 8
     - The count moved into its status field
   * - ``u_request.u_decoder.unknown_opcodes[7:0]``
     - 8
     - The count moved into its status field
   * - ``u_request.u_decoder.write_rejects[7:0]``
     - 8
     - The count moved into its status field
   * - ``u_request.u_decoder.start_rejects[7:0]``
     - 8
     - The count moved into its status field
   * - ``u_request.u_decoder.format_errors[7:0]``
     - 8
     - The count moved into its status field
   * - ``u_run_control.xin_drops[7:0]``
     - 8
     - The count moved into its status field, which takes ``u_exchange_in.block_drops`` directly

.. list-table:: Added
   :header-rows: 1

   * - Register
     - Bits
     - Reason
   * - ``u_request.u_decoder.config_reject_increment``
     - 1
     - Carries a configure reject east to its status field from a register, placed at the decoder
   * - ``u_request.u_decoder.unknown_opcode_increment``
     - 1
     - The same for an unknown opcode
   * - ``u_request.u_decoder.write_reject_increment``
     - 1
     - The same for a rejected image write
   * - ``u_request.u_decoder.start_reject_increment``
     - 1
     - The same for a rejected start
   * - ``u_request.u_decoder.format_error_increment``
     - 1
     - The same for a malformed packet

In all, 48 registers change, 48 are removed and 5 are added, all on ``core_clk``. ``u_exchange_in.block_drops[1:0]`` keeps its name and function and now feeds ``status_fields[57:50]`` in place of ``u_run_control.xin_drops``.
