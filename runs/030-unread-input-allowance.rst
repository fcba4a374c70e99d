030: unread inputs of the register slave
========================================

The structure check of every configuration listed ``hwdata`` under its
allowance for unread inputs, with the reason that no register takes a write
data bit above 7. Sign-off reads a bus name as every bit of the bus, so the
entry also waived ``hwdata[7:0]``, which the slave takes into its request
data for weight writes and the STATUS write. The allowance in
``signoff/matlock_nce_common.toml`` now names ``hwdata[8]`` to
``hwdata[31]`` one by one.

We rebuilt the four layouts of commit 3515b90 on this machine (``make
finish``, ``make eco-layout`` with ``make eco-sources``, ``make
grade-finish`` and ``make lanes3-finish``, each from an empty ``build/``)
and ran the structure check of each configuration with ``--only
structure``:

.. code-block:: text

   matlock_nce         PASS  structure    7 of 7 items passed, 31 s   unread inputs that are listed: 27
   matlock_nce-eco     PASS  structure    7 of 7 items passed, 28 s   unread inputs that are listed: 27
   matlock_nce_1229    PASS  structure    7 of 7 items passed, 32 s   unread inputs that are listed: 27
   matlock_nce_lanes3  PASS  structure    7 of 7 items passed, 31 s   unread inputs that are listed: 27

The 27 are ``haddr[1:0]``, ``htrans[0]`` and ``hwdata[31:8]``.

To see the check catch the case that the old entry hid, we took the final
DEF of 1.2, removed the input buffer's pin from the net of ``hwdata[0]``, and
ran the structure check on it with the new and the old allowance:

.. code-block:: text

   new allowance  FAIL  structure  5 of 7 items passed
                  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": hwdata[0]
                  fail undriven: 1 undriven nets and pins not listed ...: input619.A
   old allowance  FAIL  structure  6 of 7 items passed
                  fail undriven: 1 undriven nets and pins not listed ...: input619.A
                  (unread inputs that are listed: 28, hwdata[0] among them)

With the old entry only the buffer's floating input showed the fault. A
change that left ``hwdata[0]`` unconnected without leaving a pin undriven
would have passed. Only the structure check was run here; the whole
sign-off runs of these layouts were not repeated for this change.
